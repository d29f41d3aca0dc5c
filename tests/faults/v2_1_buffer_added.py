#!/usr/bin/env python3
"""Add a buffer on an ECO net of the 2.1 DEF, in the place of a filler cell"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Replace the first filler by a BUFx2 and put it between the net and its first load, in place.")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--net", default="eco_stray")
    args = parser.parse_args()

    text = args.def_file.read_text()

    # Find the net and its first load
    net = re.search(r"^(\s*-\s+" + re.escape(args.net) + r"\s+)(\(\s*\S+\s+\w+\s*\))\s+(\(\s*(\S+)\s+(\w+)\s*\))",
                    text, re.M)
    if not net:
        print(f"v2_1_buffer_added: no net {args.net} with two pins in {args.def_file}")
        return 1
    load = net.group(3)

    # Take a filler two sites wide or wider
    filler = re.search(r"^\s*-\s+(FILLER_\S+)\s+FILLER_ASAP7_75t_L\s+\+\s+SOURCE DIST\s+\+\s+PLACED\s+"
                       r"\(\s*(\d+)\s+(\d+)\s*\)\s+(\w+)\s*;\n", text, re.M)
    if not filler:
        print(f"v2_1_buffer_added: no filler to replace in {args.def_file}")
        return 1
    buffer_line = (f"    - fault_buffer BUFx2_ASAP7_75t_L + PLACED ( {filler.group(2)} {filler.group(3)} ) "
                   f"{filler.group(4)} ;\n")
    text = text[:filler.start()] + buffer_line + text[filler.end():]

    # Split the net at the buffer
    net = re.search(r"^(\s*-\s+" + re.escape(args.net) + r"\s+)(\(\s*\S+\s+\w+\s*\))\s+(\(\s*(\S+)\s+(\w+)\s*\))",
                    text, re.M)
    text = text[:net.start(3)] + "( fault_buffer A )" + text[net.end(3):]
    nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
    new_net = f"    - fault_buffer_out ( fault_buffer Y ) {load} + USE SIGNAL ;\n"
    text = (text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;\n" + new_net + text[nets.end():])
    args.def_file.write_text(text)
    print(f"v2_1_buffer_added: BUFx2 fault_buffer in place of {filler.group(1)}, between {args.net} and {load}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
