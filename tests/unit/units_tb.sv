// Unit bench of the block's common units
`timescale 1ns/1ps

module units_tb;

  localparam LANES = 4;
  localparam [31:0] ID_VALUE = 32'hD9E0_0401;
  localparam integer TIMEOUT = 4000;

  integer errors = 0;
  integer checks = 0;

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    checks = checks + 1;
    if (got !== want) begin
      errors = errors + 1;
      $display("  FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  // Clocks near their real periods
  // The bench drives its inputs a little after a clock edge, never on it, so
  // every simulator sees the same order.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.4545 clk = ~clk;
  always #1.8183 reg_clk = ~reg_clk;

  // SRAM models

  logic         ram64_ce = 1'b0;
  logic         ram64_we = 1'b0;
  logic [7:0]   ram64_addr = 8'd0;
  logic [63:0]  ram64_wd = 64'd0;
  wire  [63:0]  ram64_rd;
  logic         ram128_ce = 1'b0;
  logic         ram128_we = 1'b0;
  logic [7:0]   ram128_addr = 8'd0;
  logic [127:0] ram128_wd = 128'd0;
  wire  [127:0] ram128_rd;

  fakeram_256x64 u_ram64 (
    .rd_out  (ram64_rd),
    .addr_in (ram64_addr),
    .we_in   (ram64_we),
    .wd_in   (ram64_wd),
    .clk     (clk),
    .ce_in   (ram64_ce)
  );

  fakeram_256x128 u_ram128 (
    .rd_out  (ram128_rd),
    .addr_in (ram128_addr),
    .we_in   (ram128_we),
    .wd_in   (ram128_wd),
    .clk     (clk),
    .ce_in   (ram128_ce)
  );

  task automatic ram_cycle(input bit ce, input bit we, input [7:0] addr, input [127:0] data);
    ram64_ce = ce;
    ram64_we = we;
    ram64_addr = addr;
    ram64_wd = data[63:0];
    ram128_ce = ce;
    ram128_we = we;
    ram128_addr = addr;
    ram128_wd = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic test_sram_models;
    logic [127:0] ones;
    logic [127:0] fewer;
    logic [127:0] other;
    $display("SRAM models: overwrite, old word on write, hold without ce");
    ones = {128{1'b1}};
    fewer = {32{4'b0101}};
    other = {16{8'h3C}};
    @(posedge clk);
    #0.1;
    ram_cycle(1, 1, 8'd17, ones);
    ram_cycle(1, 1, 8'd18, other);
    ram_cycle(1, 1, 8'd17, fewer);
    ram_cycle(1, 0, 8'd17, 128'd0);
    check("64 rewrite with fewer ones", ram64_rd, fewer[63:0]);
    check("128 rewrite with fewer ones", ram128_rd, fewer);
    ram_cycle(1, 1, 8'd18, ones);
    check("64 write returns the old word", ram64_rd, other[63:0]);
    check("128 write returns the old word", ram128_rd, other);
    ram_cycle(0, 0, 8'd17, 128'd0);
    check("64 holds without ce", ram64_rd, other[63:0]);
    check("128 holds without ce", ram128_rd, other);
    ram_cycle(0, 1, 8'd18, 128'd0);
    ram_cycle(1, 0, 8'd18, 128'd0);
    check("64 write without ce is ignored", ram64_rd, ones[63:0]);
    check("128 write without ce is ignored", ram128_rd, ones);
    ram_cycle(0, 0, 8'd0, 128'd0);
  endtask

  // Register port, register bank, rate loader and rate tables

  logic                 rst_n = 1'b0;
  logic                 reg_rst_n = 1'b0;
  logic                 reg_req = 1'b0;
  logic                 reg_write = 1'b0;
  logic [11:0]          reg_addr = 12'd0;
  logic [31:0]          reg_wdata = 32'd0;
  wire                  reg_ack;
  wire  [31:0]          reg_rdata;

  wire                  port_close;
  wire                  gate_force;
  wire                  reg_gate_force;
  wire                  logic_reset;
  wire                  reg_close;
  wire                  reg_reset;
  wire                  ack_flop;
  wire                  cross_req;
  wire                  cross_write;
  wire  [11:0]          cross_addr;
  wire  [31:0]          cross_wdata;
  wire                  cross_ack;
  wire  [31:0]          cross_rdata;
  wire                  hold;
  wire                  table_wait;
  logic [LANES-1:0]     extra_pending = '0;
  wire  [LANES-1:0]     rate_pending;
  logic                 blk_accepted = 1'b0;
  logic                 blk_done = 1'b0;
  wire                  load_busy;
  wire                  load_ce;
  wire                  load_table;
  wire  [7:0]           load_addr;
  wire                  table0_ce;
  wire                  table1_ce;
  wire                  table_we;
  wire  [7:0]           table_addr;
  wire  [63:0]          table_wdata;
  wire  [63:0]          table0_rdata;
  wire  [63:0]          table1_rdata;
  logic [LANES-1:0]     rate_req = '0;
  logic [3*LANES-1:0]   rate_class = '0;
  logic [12*LANES-1:0]  rate_lambda = '0;
  wire  [LANES-1:0]     rate_we;
  wire  [4:0]           rate_word;
  wire  [63:0]          rate_value;
  wire                  rate_last;

  assign rate_pending = rate_req | extra_pending;

  dqe_reset_sync u_core_rst (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_close  (port_close),
    .gate_force  (gate_force),
    .logic_reset (logic_reset)
  );

  dqe_reset_sync u_reg_rst (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .port_close  (reg_close),
    .gate_force  (reg_gate_force),
    .logic_reset (reg_reset)
  );

  // Same closing gate as the top level
  assign reg_ack = ack_flop & ~reg_close;

  dqe_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reset       (reg_reset),
    .gate_force  (reg_gate_force),
    .scan_en     (1'b0),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (ack_flop),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  dqe_regs #(.LANES(LANES)) u_regs (
    .clk          (clk),
    .reset        (logic_reset),
    .gate_force   (gate_force),
    .scan_en      (1'b0),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .hold         (hold),
    .table_wait   (table_wait),
    .rate_pending (rate_pending),
    .load_busy    (load_busy),
    .blk_accepted (blk_accepted),
    .blk_done     (blk_done),
    .load_ce      (load_ce),
    .load_table   (load_table),
    .load_addr    (load_addr),
    .table0_ce    (table0_ce),
    .table1_ce    (table1_ce),
    .table_we     (table_we),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table0_rdata (table0_rdata),
    .table1_rdata (table1_rdata)
  );

  dqe_rate_load #(.LANES(LANES)) u_rate_load (
    .clk          (clk),
    .reset        (logic_reset),
    .gate_force   (gate_force),
    .scan_en      (1'b0),
    .rate_req     (rate_req),
    .rate_class   (rate_class),
    .rate_lambda  (rate_lambda),
    .rate_we      (rate_we),
    .rate_word    (rate_word),
    .rate_value   (rate_value),
    .rate_last    (rate_last),
    .load_ce      (load_ce),
    .load_table   (load_table),
    .load_addr    (load_addr),
    .table0_rdata (table0_rdata),
    .table1_rdata (table1_rdata),
    .load_busy    (load_busy)
  );

  dqe_sram_256x64 u_rate_mem0 (
    .clk   (clk),
    .ce    (table0_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table0_rdata)
  );

  dqe_sram_256x64 u_rate_mem1 (
    .clk   (clk),
    .ce    (table1_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table1_rdata)
  );

  // Record table writes
  integer      table_writes = 0;
  logic [8:0]  last_write_word;
  logic [63:0] last_write_data;
  realtime     last_write_time;

  always @(posedge clk) begin
    if (table_we & (table0_ce | table1_ce)) begin
      table_writes = table_writes + 1;
      last_write_word = {table1_ce, table_addr};
      last_write_data = table_wdata;
      last_write_time = $realtime;
    end
  end

  logic reg_is_read = 1'b0;
  bit   requester_reset = 1'b0;

  // Check the reset windows
  // Each window is counted in edges of its own clock, from the edge after the
  // reset input changed.
  integer  core_fall_edges = -1;
  integer  core_rise_edges = -1;
  integer  reg_fall_edges = -1;
  integer  reg_rise_edges = -1;
  realtime core_fall_time;
  realtime core_rise_time;
  realtime core_close_time;
  logic    last_ack = 1'b0;
  integer  acks_in_core_reset = 0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_rise_edges = -1;
    core_fall_time = $realtime;
  end

  always @(posedge port_close) begin
    core_close_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_rise_edges = 0;
    core_rise_time = $realtime;
  end

  always @(negedge reg_rst_n) begin
    reg_fall_edges = 0;
    reg_rise_edges = -1;
  end

  always @(posedge reg_rst_n) begin
    reg_rise_edges = 0;
  end

  // Sample the value each output held since the previous edge
  always @(posedge clk) begin
    if (core_fall_edges >= 0) begin
      core_fall_edges = core_fall_edges + 1;
    end
    if (core_rise_edges >= 0) begin
      core_rise_edges = core_rise_edges + 1;
    end
    if (core_fall_edges == 2 && core_rise_edges < 0) begin
      check("port_close not before the second edge", port_close, 1'b0);
    end
    if (core_fall_edges >= 3 && (core_rise_edges < 0 || core_rise_edges <= 2)) begin
      check("port_close from the second edge after rst_n falls", port_close, 1'b1);
    end
    if (core_fall_edges >= 4 && (core_rise_edges < 0 || core_rise_edges <= 2)) begin
      check("logic_reset a cycle after port_close", logic_reset, 1'b1);
    end
    if (core_rise_edges == 3) begin
      check("port_close and logic_reset end together", {port_close, logic_reset}, 2'b11);
    end
    if (core_rise_edges == 4) begin
      check("core reset ended", {port_close, logic_reset}, 2'b00);
      core_fall_edges = -1;
      core_rise_edges = -1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_fall_edges >= 0) begin
      reg_fall_edges = reg_fall_edges + 1;
    end
    if (reg_rise_edges >= 0) begin
      reg_rise_edges = reg_rise_edges + 1;
    end
    if (reg_fall_edges >= 3 && (reg_rise_edges < 0 || reg_rise_edges <= 2)) begin
      check("reg_ack low from the second edge after reg_rst_n falls", reg_ack, 1'b0);
    end
    if (reg_rise_edges == 4) begin
      reg_fall_edges = -1;
      reg_rise_edges = -1;
    end
    if (reg_ack & ~last_ack & (port_close | logic_reset)) begin
      acks_in_core_reset = acks_in_core_reset + 1;
      checks = checks + 1;
      if (!(table_writes > 0 && last_write_time < core_close_time) && !reg_is_read) begin
        errors = errors + 1;
        $display("  FAIL reg_ack rose in a core reset for a write not performed before it");
      end
    end
    last_ack = reg_ack;
  end

  // Requester

  task automatic reg_access(input bit write, input [11:0] addr, input [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    integer waited;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_is_read = ~write;
    waited = 0;
    acked = 1'b0;
    rdata = 32'hx;
    while (waited < TIMEOUT && !requester_reset) begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        break;
      end
    end
    #0.2;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < TIMEOUT) begin
      @(posedge reg_clk);
      waited = waited + 1;
    end
    if (!acked && !requester_reset) begin
      errors = errors + 1;
      $display("  FAIL no reg_ack for %s of %h", write ? "write" : "read", addr);
    end
  endtask

  task automatic reg_read(input [11:0] addr, output logic [31:0] rdata);
    bit acked;
    reg_access(1'b0, addr, 32'd0, rdata, acked);
  endtask

  task automatic reg_write_word(input [11:0] addr, input [31:0] wdata);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, addr, wdata, rdata, acked);
  endtask

  task automatic core_reset(input integer cycles);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
  endtask

  task automatic reg_port_reset(input integer cycles);
    @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic test_registers;
    logic [31:0] value;
    $display("Registers: ID, CONTROL, STATUS, counters, other addresses");
    reg_read(12'h000, value);
    check("ID", value, ID_VALUE);
    reg_read(12'h001, value);
    check("CONTROL after reset", value, 32'd0);
    reg_write_word(12'h001, 32'hFFFF_FFFF);
    reg_read(12'h001, value);
    check("CONTROL keeps only hold", value, 32'd1);
    check("hold to dispatch", hold, 1'b1);
    reg_write_word(12'h001, 32'd0);
    check("hold cleared", hold, 1'b0);
    reg_write_word(12'h000, 32'h1234_5678);
    reg_read(12'h000, value);
    check("ID ignores writes", value, ID_VALUE);
    reg_read(12'h005, value);
    check("address 0x005 reads 0", value, 32'd0);
    reg_read(12'hC00, value);
    check("address 0xC00 reads 0", value, 32'd0);
    reg_read(12'h002, value);
    check("STATUS idle", value, 32'h0000_0001);

    // Count three accepts and one summary
    repeat (3) begin
      @(posedge clk);
      #0.1;
      blk_accepted = 1'b1;
      @(posedge clk);
      #0.1;
      blk_accepted = 1'b0;
    end
    @(posedge clk);
    #0.1;
    blk_done = 1'b1;
    @(posedge clk);
    #0.1;
    blk_done = 1'b0;
    extra_pending = 4'b0100;
    repeat (3) @(posedge clk);
    reg_read(12'h002, value);
    check("STATUS two in flight, rate busy", value, 32'h0000_0202);
    reg_read(12'h003, value);
    check("BLOCKS_IN", value, 32'd3);
    reg_read(12'h004, value);
    check("BLOCKS_OUT", value, 32'd1);
    @(posedge clk);
    #0.1;
    extra_pending = '0;
    repeat (3) @(posedge clk);
  endtask

  task automatic test_rate_access;
    logic [31:0] value;
    integer      waited;
    bit          saw_ack;
    $display("RATE: halves, both tables, wait on rate_pending");
    reg_write_word(12'h400, 32'h1111_2222);
    reg_write_word(12'h401, 32'h3333_4444);
    reg_write_word(12'h600, 32'h5555_6666);
    reg_write_word(12'h7FF, 32'h7777_8888);
    reg_read(12'h400, value);
    check("RATE table 0 word 0 low", value, 32'h1111_2222);
    reg_read(12'h401, value);
    check("RATE table 0 word 0 high", value, 32'h3333_4444);
    reg_read(12'h600, value);
    check("RATE table 1 word 0 low", value, 32'h5555_6666);
    reg_read(12'h7FF, value);
    check("RATE table 1 word 255 high", value, 32'h7777_8888);
    reg_write_word(12'h400, 32'h9999_AAAA);
    reg_read(12'h401, value);
    check("RATE write keeps the other half", value, 32'h3333_4444);
    reg_read(12'h400, value);
    check("RATE rewritten half", value, 32'h9999_AAAA);

    // Hold the access while a lane awaits its rates
    @(posedge clk);
    #0.1;
    extra_pending = 4'b0010;
    fork
      reg_read(12'h401, value);
      begin
        saw_ack = 1'b0;
        waited = 0;
        repeat (40) @(posedge reg_clk);
        while (waited < 200) begin
          @(posedge clk);
          waited = waited + 1;
          if (reg_ack) begin
            saw_ack = 1'b1;
          end
          if (!table_wait) begin
            saw_ack = 1'b1;
          end
        end
        check("RATE access waits with table_wait high", saw_ack, 1'b0);
        #0.1;
        extra_pending = '0;
      end
    join
    check("RATE read after the wait", value, 32'h3333_4444);
    check("table_wait drops after the access", table_wait, 1'b0);
  endtask

  // Lanes asking for their rates
  integer rate_words_seen [0:LANES-1];
  integer rate_errors = 0;
  integer rate_order [0:7];
  integer rate_loads = 0;

  function automatic [15:0] scaled_rate(input [11:0] entry, input [11:0] lambda);
    logic [23:0] product;
    product = entry * lambda;
    return product[23:8];
  endfunction

  function automatic [11:0] entry_value(input integer rate_class_number, input integer entry);
    return 12'((rate_class_number * 577 + entry * 1031 + 91) % 4096);
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      if (rate_we[lane]) begin
        for (int slot = 0; slot < 4; slot = slot + 1) begin
          if (rate_value[16*slot +: 16] !== scaled_rate(entry_value(rate_class[3*lane +: 3], 4*rate_word + slot),
                                                        rate_lambda[12*lane +: 12])) begin
            rate_errors = rate_errors + 1;
          end
        end
        if (rate_word != rate_words_seen[lane][4:0]) begin
          rate_errors = rate_errors + 1;
        end
        if (rate_last != (rate_word == 5'd29)) begin
          rate_errors = rate_errors + 1;
        end
        rate_words_seen[lane] = rate_words_seen[lane] + 1;
        if (rate_last) begin
          rate_req[lane] <= 1'b0;
          rate_order[rate_loads] = lane;
          rate_loads = rate_loads + 1;
        end
      end
    end
  end

  task automatic write_rate_class(input integer number);
    integer word;
    logic [11:0] base;
    base = 12'h400 | (12'(number / 4) << 9) | (12'(number % 4) << 7);
    for (word = 0; word < 30; word = word + 1) begin
      reg_write_word(base + 12'(2 * word),
                     {4'hA, entry_value(number, 4 * word + 1), 4'h5, entry_value(number, 4 * word)});
      reg_write_word(base + 12'(2 * word + 1),
                     {4'hF, entry_value(number, 4 * word + 3), 4'h0, entry_value(number, 4 * word + 2)});
    end
  endtask

  task automatic test_rate_loader;
    integer waited;
    $display("Rate loader: two classes, round robin, scaled entries");
    write_rate_class(1);
    write_rate_class(6);
    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      rate_words_seen[lane] = 0;
    end
    rate_loads = 0;
    rate_errors = 0;
    @(posedge clk);
    #0.1;
    rate_class = {3'd6, 3'd1, 3'd6, 3'd1};
    rate_lambda = {12'd4095, 12'd300, 12'd1, 12'd2049};
    rate_req = 4'b1110;
    @(posedge clk);
    waited = 0;
    while (rate_req != 4'b0000 && waited < TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited == 20) begin
        #0.1;
        rate_req[0] = 1'b1;
      end
    end
    check("rate loads done", rate_req, 4'b0000);
    check("rate entries scaled", rate_errors, 0);
    check("four loads", rate_loads, 4);
    check("first load lane 1", rate_order[0], 1);
    check("second load lane 2", rate_order[1], 2);
    check("third load lane 3", rate_order[2], 3);
    check("fourth load lane 0", rate_order[3], 0);
    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      check("thirty words a load", rate_words_seen[lane], 30);
    end
  endtask

  // Cut accesses short with resets at several phases
  task automatic test_core_reset_phases;
    logic [31:0] value;
    logic [31:0] data;
    bit          acked;
    integer      writes_before;
    integer      written_once;
    integer      written_again;
    integer      acks_before;
    $display("Core reset across register accesses at several phases");
    written_once = 0;
    written_again = 0;
    acks_before = acks_in_core_reset;
    for (int phase = 0; phase < 48; phase = phase + 1) begin
      data = 32'hC0DE_0000 + phase;
      writes_before = table_writes;
      fork
        reg_access(1'b1, 12'h4A1, data, value, acked);
        begin
          @(posedge reg_clk);
          #(0.37 * phase);
          core_reset(18);
        end
      join
      check("write acknowledged across a core reset", acked, 1'b1);
      check("write performed", table_writes > writes_before, 1'b1);
      if (table_writes - writes_before == 1) begin
        written_once = written_once + 1;
      end else begin
        written_again = written_again + 1;
      end
      reg_read(12'h4A1, value);
      check("word written across a core reset", value, data);
      reg_read(12'h4A0, value);
      check("other half kept across a core reset", value, 32'h0BAD_F00D);
    end
    for (int phase = 0; phase < 12; phase = phase + 1) begin
      fork
        reg_access(1'b0, 12'h000, 32'd0, value, acked);
        begin
          @(posedge reg_clk);
          #(0.83 * phase);
          core_reset(16);
        end
      join
      check("ID read across a core reset", value, ID_VALUE);
    end
    $display("  %0d writes made once, %0d made again after the reset, %0d acknowledged inside it",
             written_once, written_again, acks_in_core_reset - acks_before);
    check("some writes cut off after they were made", written_again > 0, 1'b1);
    check("some writes made once", written_once > 0, 1'b1);
    reg_read(12'h001, value);
    check("CONTROL after a core reset", value, 32'd0);
  endtask

  task automatic test_reg_reset_phases;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old;
    bit          acked;
    integer      writes_before;
    integer      made;
    integer      dropped;
    integer      acknowledged;
    $display("Register-port reset across register accesses at several phases");
    made = 0;
    dropped = 0;
    acknowledged = 0;
    for (int phase = 0; phase < 16; phase = phase + 1) begin
      data = 32'hBEEF_0000 + phase;
      reg_read(12'h5F3, old);
      writes_before = table_writes;
      fork
        reg_access(1'b1, 12'h5F3, data, value, acked);
        begin
          @(posedge reg_clk);
          #(0.61 * phase);
          requester_reset = 1'b1;
          reg_port_reset(5);
          requester_reset = 1'b0;
        end
      join
      repeat (40) @(posedge clk);
      check("performed once or not at all", table_writes - writes_before <= 1, 1'b1);
      if (acked) begin
        acknowledged = acknowledged + 1;
      end else if (table_writes > writes_before) begin
        made = made + 1;
      end else begin
        dropped = dropped + 1;
      end
      reg_read(12'h5F3, value);
      checks = checks + 1;
      if (value !== old && value !== data) begin
        errors = errors + 1;
        $display("  FAIL word after a register-port reset: %h", value);
      end
      reg_write_word(12'h5F3, data);
      reg_read(12'h5F3, value);
      check("repeated write after a register-port reset", value, data);
    end
    $display("  %0d made without an acknowledge, %0d not made, %0d acknowledged before the reset",
             made, dropped, acknowledged);
    check("some cut-off writes made", made > 0, 1'b1);
    check("some cut-off writes not made", dropped > 0, 1'b1);
  endtask

  task automatic test_reg_reset_while_acknowledged;
    logic [31:0] value;
    integer      waited;
    $display("Register-port reset while reg_ack is high");
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 12'h000;
    waited = 0;
    while (!reg_ack && waited < TIMEOUT) begin
      @(posedge reg_clk);
      waited = waited + 1;
    end
    check("reg_ack before the reset", reg_ack, 1'b1);
    check("ID before the reset", reg_rdata, ID_VALUE);
    reg_port_reset(5);
    check("reg_ack low after the reset", reg_ack, 1'b0);
    waited = 0;
    while (!reg_ack && waited < TIMEOUT) begin
      @(posedge reg_clk);
      waited = waited + 1;
    end
    check("held request served again after the reset", reg_ack, 1'b1);
    check("ID of the repeated read", reg_rdata, ID_VALUE);
    #0.2;
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_read(12'h000, value);
    check("ID after the reset", value, ID_VALUE);
  endtask

  task automatic test_both_resets;
    logic [31:0] value;
    bit          acked;
    $display("Both resets over one access");
    fork
      reg_access(1'b0, 12'h000, 32'd0, value, acked);
      begin
        @(posedge reg_clk);
        #1.1;
        rst_n = 1'b0;
        #2.5;
        requester_reset = 1'b1;
        reg_port_reset(5);
        requester_reset = 1'b0;
        repeat (10) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
    join
    reg_read(12'h000, value);
    check("ID after both resets", value, ID_VALUE);
  endtask

  // Dispatch

  logic                 dispatch_reset = 1'b1;
  logic                 coef_valid = 1'b0;
  wire                  coef_ready;
  logic                 coef_head = 1'b0;
  logic [127:0]         coef_data = '0;
  logic                 dispatch_hold = 1'b0;
  logic                 dispatch_table_wait = 1'b0;
  logic [LANES-1:0]     lane_free = '0;
  wire  [LANES-1:0]     blk_start;
  wire  [60:0]          blk_header;
  wire  [LANES-1:0]     wr_valid;
  wire  [7:0]           wr_addr;
  wire  [63:0]          wr_data;
  wire                  wr_last;
  wire                  order_push;
  wire  [2:0]           order_lane;
  wire                  dispatch_accepted;

  dqe_dispatch #(.LANES(LANES)) u_dispatch (
    .clk          (clk),
    .reset        (dispatch_reset),
    .gate_force   (dispatch_reset),
    .scan_en      (1'b0),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_head    (coef_head),
    .coef_data    (coef_data),
    .hold         (dispatch_hold),
    .table_wait   (dispatch_table_wait),
    .lane_free    (lane_free),
    .blk_start    (blk_start),
    .blk_header   (blk_header),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .order_push   (order_push),
    .order_lane   (order_lane),
    .blk_accepted (dispatch_accepted)
  );

  // Lane model: busy from its start until two cycles after wr_last, then
  // free again only if the bench lets it
  logic [LANES-1:0] lane_allowed = '1;
  integer           starts [0:63];
  integer           start_count = 0;
  logic [60:0]      start_header [0:63];
  integer           word_count [0:LANES-1];
  logic [63:0]      words [0:LANES-1][0:255];
  integer           lane_last_seen [0:LANES-1];
  integer           pushes = 0;
  integer           order_errors = 0;
  logic             last_fire_beat = 1'b0;
  logic             sending_coefs = 1'b0;
  integer           ready_errors = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      if (blk_start[lane]) begin
        lane_free[lane] <= 1'b0;
        starts[start_count] = lane;
        start_header[start_count] = blk_header;
        start_count = start_count + 1;
        word_count[lane] = 0;
        lane_last_seen[lane] = 0;
      end
      if (wr_valid[lane]) begin
        words[lane][wr_addr] = wr_data;
        if (wr_addr != word_count[lane][7:0]) begin
          order_errors = order_errors + 1;
        end
        word_count[lane] = word_count[lane] + 1;
        if (wr_last) begin
          lane_last_seen[lane] = word_count[lane];
        end
      end
      if (!dispatch_reset && lane_allowed[lane] && !lane_free[lane] && lane_last_seen[lane] != 0 && !blk_start[lane]) begin
        lane_free[lane] <= 1'b1;
      end
    end
    if (order_push) begin
      if (pushes >= start_count || starts[pushes] != order_lane) begin
        order_errors = order_errors + 1;
      end
      pushes = pushes + 1;
    end
    if (last_fire_beat && coef_ready) begin
      ready_errors = ready_errors + 1;
    end
    last_fire_beat = coef_valid & coef_ready & sending_coefs;
  end

  // Send one beat and wait for it to be taken
  task automatic send_beat(input bit head, input [127:0] data, output bit taken);
    integer waited;
    #0.1;
    coef_valid = 1'b1;
    coef_head = head;
    coef_data = data;
    waited = 0;
    taken = 1'b0;
    while (waited < 200) begin
      @(posedge clk);
      waited = waited + 1;
      if (coef_ready) begin
        taken = 1'b1;
        break;
      end
    end
    #0.1;
    coef_valid = 1'b0;
    coef_head = 1'b0;
  endtask

  function automatic [60:0] header_bits(input [1:0] size, input integer tag);
    return {16'(tag), 12'(100 + tag), 16'(tag * 7), 12'(tag + 3), 3'(tag), size};
  endfunction

  function automatic [15:0] coefficient(input integer tag, input integer index);
    return 16'(tag * 4099 + index * 13 - 500);
  endfunction

  task automatic send_block(input [1:0] size, input integer tag);
    integer beats;
    logic [127:0] beat;
    bit taken;
    beats = 2 << (2 * size);
    send_beat(1'b1, {67'h7_FFFF_FFFF_FFFF_FFFF, header_bits(size, tag)}, taken);
    sending_coefs = 1'b1;
    for (int j = 0; j < beats; j = j + 1) begin
      for (int i = 0; i < 8; i = i + 1) begin
        beat[16*i +: 16] = coefficient(tag, 8 * j + i);
      end
      send_beat(1'b0, beat, taken);
      if (!taken) begin
        errors = errors + 1;
        $display("  FAIL beat %0d of block %0d not taken", j, tag);
      end
    end
    sending_coefs = 1'b0;
  endtask

  task automatic send_and_check(input [1:0] size, input integer tag, input integer lane);
    send_block(size, tag);
    repeat (6) @(posedge clk);
    check_block(start_count - 1, lane, size, tag);
  endtask

  task automatic check_block(input integer number, input integer lane, input [1:0] size, input integer tag);
    integer words_expected;
    logic [63:0] want;
    words_expected = 4 << (2 * size);
    check("block lane", starts[number], lane);
    check("block header", start_header[number], header_bits(size, tag));
    check("block word count", lane_last_seen[lane], words_expected);
    for (int w = 0; w < words_expected; w = w + 1) begin
      for (int i = 0; i < 4; i = i + 1) begin
        want[16*i +: 16] = coefficient(tag, 4 * w + i);
      end
      check("block word", words[lane][w], want);
    end
  endtask

  task automatic test_dispatch;
    bit taken;
    integer start_mark;
    $display("Dispatch: words, round robin with pass-over, hold, table_wait, dropped beats");
    repeat (3) @(posedge clk);
    #0.1;
    dispatch_reset = 1'b0;
    lane_free = 4'b1111;
    repeat (3) @(posedge clk);

    // Fill every lane once, then wrap
    send_and_check(2'd0, 1, 0);
    send_and_check(2'd1, 2, 1);
    send_and_check(2'd0, 3, 2);
    send_and_check(2'd2, 4, 3);
    send_and_check(2'd3, 5, 0);

    // Pass over lane 2 while it stays busy
    @(posedge clk);
    #0.1;
    lane_allowed = 4'b1011;
    send_and_check(2'd0, 6, 1);
    send_and_check(2'd0, 7, 2);
    send_and_check(2'd0, 8, 3);
    send_and_check(2'd0, 9, 0);
    send_and_check(2'd0, 10, 1);
    send_and_check(2'd1, 11, 3);

    // Hold and table_wait stop headers
    start_mark = start_count;
    @(posedge clk);
    #0.1;
    dispatch_hold = 1'b1;
    repeat (3) @(posedge clk);
    send_beat(1'b1, {67'd0, header_bits(2'd0, 20)}, taken);
    check("no header with hold", taken, 1'b0);
    dispatch_hold = 1'b0;
    @(posedge clk);
    #0.1;
    dispatch_table_wait = 1'b1;
    repeat (3) @(posedge clk);
    send_beat(1'b1, {67'd0, header_bits(2'd0, 20)}, taken);
    check("no header with table_wait", taken, 1'b0);
    dispatch_table_wait = 1'b0;
    check("no block started while held", start_count, start_mark);

    // Drop a beat that should have been a header
    send_beat(1'b0, 128'h1234, taken);
    check("stray beat taken", taken, 1'b1);
    repeat (4) @(posedge clk);
    check("stray beat starts nothing", start_count, start_mark);
    send_and_check(2'd1, 12, 0);

    // No lane free, no header
    @(posedge clk);
    #0.1;
    lane_allowed = 4'b0000;
    send_and_check(2'd0, 13, 1);
    send_and_check(2'd0, 14, 3);
    send_and_check(2'd0, 15, 0);
    start_mark = start_count;
    send_beat(1'b1, {67'd0, header_bits(2'd0, 16)}, taken);
    check("no header without a free lane", taken, 1'b0);
    check("nothing started without a free lane", start_count, start_mark);
    @(posedge clk);
    #0.1;
    lane_allowed = 4'b0100;
    send_and_check(2'd0, 16, 2);

    check("order pushes match starts", pushes, start_count);
    check("order lanes match starts", order_errors, 0);
    check("coef_ready never on two beats in a row", ready_errors, 0);
  endtask

  // Output merge

  localparam integer BLOCKS = 200;

  logic                 merge_reset = 1'b1;
  logic                 order_push_in = 1'b0;
  logic [2:0]           order_lane_in = 3'd0;
  logic [LANES-1:0]     source_lvl_valid = '0;
  wire  [LANES-1:0]     source_lvl_ready;
  logic [64*LANES-1:0]  source_lvl_data = '0;
  logic [LANES-1:0]     source_lvl_last = '0;
  logic [LANES-1:0]     source_sum_valid = '0;
  wire  [LANES-1:0]     source_sum_ready;
  logic [64*LANES-1:0]  source_sum_data = '0;
  wire                  merged_lvl_valid;
  logic                 merged_lvl_ready = 1'b0;
  wire  [63:0]          merged_lvl_data;
  wire                  merged_lvl_last;
  wire                  merged_sum_valid;
  logic                 merged_sum_ready = 1'b0;
  wire  [63:0]          merged_sum_data;
  wire                  merged_done;

  dqe_out_merge #(.LANES(LANES)) u_out_merge (
    .clk            (clk),
    .reset          (merge_reset),
    .gate_force     (merge_reset),
    .scan_en        (1'b0),
    .order_push     (order_push_in),
    .order_lane     (order_lane_in),
    .lane_lvl_valid (source_lvl_valid),
    .lane_lvl_ready (source_lvl_ready),
    .lane_lvl_data  (source_lvl_data),
    .lane_lvl_last  (source_lvl_last),
    .lane_sum_valid (source_sum_valid),
    .lane_sum_ready (source_sum_ready),
    .lane_sum_data  (source_sum_data),
    .lvl_valid      (merged_lvl_valid),
    .lvl_ready      (merged_lvl_ready),
    .lvl_data       (merged_lvl_data),
    .lvl_last       (merged_lvl_last),
    .sum_valid      (merged_sum_valid),
    .sum_ready      (merged_sum_ready),
    .sum_data       (merged_sum_data),
    .blk_done       (merged_done)
  );

  // Blocks of each lane in header order
  integer block_lane [0:BLOCKS-1];
  integer block_beats [0:BLOCKS-1];
  integer lane_blocks [0:LANES-1][0:BLOCKS-1];
  integer lane_head [0:LANES-1];
  integer lane_tail [0:LANES-1];
  integer lane_beat [0:LANES-1];
  integer lane_phase [0:LANES-1];
  integer pushed = 0;
  integer merge_gaps = 0;
  integer merge_stalls = 0;

  function automatic [63:0] level_word(input integer block, input integer beat);
    return {16'hA5A5, 16'(block), 16'(beat), 16'(block * 31 + beat)};
  endfunction

  // Lane sources with random gaps
  // Phase 0 offers level beats, phase 1 the summary.
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      bit offering;
      offering = source_lvl_valid[lane] | source_sum_valid[lane];
      if (source_lvl_valid[lane] & source_lvl_ready[lane]) begin
        source_lvl_valid[lane] <= 1'b0;
        offering = 1'b0;
        lane_beat[lane] = lane_beat[lane] + 1;
        if (source_lvl_last[lane]) begin
          lane_phase[lane] = 1;
        end
      end
      if (source_sum_valid[lane] & source_sum_ready[lane]) begin
        source_sum_valid[lane] <= 1'b0;
        offering = 1'b0;
        lane_head[lane] = lane_head[lane] + 1;
        lane_beat[lane] = 0;
        lane_phase[lane] = 0;
      end
      if (!merge_reset && !offering && lane_head[lane] < lane_tail[lane] && ($urandom % 100) >= merge_gaps) begin
        if (lane_phase[lane] == 0) begin
          source_lvl_valid[lane] <= 1'b1;
          source_lvl_data[64*lane +: 64] <= level_word(lane_blocks[lane][lane_head[lane]], lane_beat[lane]);
          source_lvl_last[lane] <= lane_beat[lane] == block_beats[lane_blocks[lane][lane_head[lane]]] - 1;
        end else begin
          source_sum_valid[lane] <= 1'b1;
          source_sum_data[64*lane +: 64] <= {32'h5E5E_0000, 32'(lane_blocks[lane][lane_head[lane]])};
        end
      end
    end
  end

  // Output sink with random stalls
  integer out_block = 0;
  integer out_beat = 0;
  bit     out_summary_due = 1'b0;
  integer merge_errors = 0;
  integer summaries = 0;
  integer done_pulses = 0;
  integer beats_out = 0;
  logic   held_lvl_valid = 1'b0;
  logic [64:0] held_lvl = '0;

  always @(posedge clk) begin
    if (!merge_reset) begin
      if (held_lvl_valid && (!merged_lvl_valid || {merged_lvl_last, merged_lvl_data} !== held_lvl)) begin
        merge_errors = merge_errors + 1;
      end
      held_lvl_valid = merged_lvl_valid & ~merged_lvl_ready;
      held_lvl = {merged_lvl_last, merged_lvl_data};
      if (merged_lvl_valid & merged_lvl_ready) begin
        if (out_summary_due || merged_lvl_data !== level_word(out_block, out_beat)
            || merged_lvl_last !== (out_beat == block_beats[out_block] - 1)) begin
          merge_errors = merge_errors + 1;
        end
        beats_out = beats_out + 1;
        out_beat = out_beat + 1;
        if (merged_lvl_last) begin
          out_summary_due = 1'b1;
        end
      end
      if (merged_sum_valid && !out_summary_due) begin
        merge_errors = merge_errors + 1;
      end
      if (merged_sum_valid & merged_sum_ready) begin
        if (!out_summary_due || merged_sum_data !== {32'h5E5E_0000, 32'(out_block)}) begin
          merge_errors = merge_errors + 1;
        end
        summaries = summaries + 1;
        out_summary_due = 1'b0;
        out_block = out_block + 1;
        out_beat = 0;
      end
      if (merged_done) begin
        done_pulses = done_pulses + 1;
      end
    end
    merged_lvl_ready <= ($urandom % 100) >= merge_stalls;
    merged_sum_ready <= ($urandom % 100) >= merge_stalls;
  end

  function automatic integer sum_of_beats(input integer count);
    integer total;
    total = 0;
    for (int block = 0; block < count; block = block + 1) begin
      total = total + block_beats[block];
    end
    return total;
  endfunction

  // Push headers while each lane holds at most four blocks
  task automatic merge_run(input integer first, input integer count, input integer gaps, input integer stalls,
                           input integer max_beats);
    integer lane;
    integer waited;
    merge_gaps = gaps;
    merge_stalls = stalls;
    for (int block = first; block < first + count; block = block + 1) begin
      lane = $urandom % LANES;
      waited = 0;
      while (lane_tail[lane] - lane_head[lane] >= 4 && waited < 20 * TIMEOUT) begin
        @(posedge clk);
        waited = waited + 1;
      end
      #0.1;
      block_lane[block] = lane;
      block_beats[block] = 1 + $urandom % max_beats;
      lane_blocks[lane][lane_tail[lane]] = block;
      order_push_in = 1'b1;
      order_lane_in = 3'(lane);
      @(posedge clk);
      #0.1;
      order_push_in = 1'b0;
      lane_tail[lane] = lane_tail[lane] + 1;
      pushed = pushed + 1;
    end
    waited = 0;
    while (summaries < first + count && waited < 20 * TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
    end
  endtask

  task automatic test_out_merge;
    integer cycles;
    $display("Output merge: header order, summary after the last beat, stalls, full rate");
    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
      lane_beat[lane] = 0;
      lane_phase[lane] = 0;
    end
    repeat (3) @(posedge clk);
    #0.1;
    merge_reset = 1'b0;
    merge_run(0, 120, 30, 30, 20);
    check("merge blocks out with stalls", summaries, 120);
    merge_run(120, 60, 0, 0, 64);
    check("merge blocks out at full rate", summaries, 180);

    repeat (3) @(posedge clk);
    check("merge order and data", merge_errors, 0);
    check("blk_done a summary", done_pulses, summaries);

    // Send one long block with no gaps and no stalls
    #0.1;
    block_beats[180] = 256;
    lane_blocks[2][lane_tail[2]] = 180;
    order_push_in = 1'b1;
    order_lane_in = 3'd2;
    @(posedge clk);
    #0.1;
    order_push_in = 1'b0;
    lane_tail[2] = lane_tail[2] + 1;
    cycles = 0;
    while (summaries < 181 && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    $display("  256 level beats and a summary in %0d cycles", cycles);
    check("256 beats at a beat a cycle", cycles <= 256 + 12, 1'b1);
    check("merge order and data after the long block", merge_errors, 0);
    check("level beats out", beats_out, sum_of_beats(181));
  endtask

  // Sequence

  initial begin
    $display("Unit bench: SRAM models, register port and bank, rate loader, dispatch, output merge");
    test_sram_models();

    repeat (6) @(posedge reg_clk);
    #0.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);

    test_registers();
    test_rate_access();
    test_rate_loader();
    reg_write_word(12'h4A0, 32'h0BAD_F00D);
    test_core_reset_phases();
    test_reg_reset_phases();
    test_reg_reset_while_acknowledged();
    test_both_resets();
    test_dispatch();
    test_out_merge();

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("UNITS PASS");
    end else begin
      $display("UNITS FAIL");
      $error("unit bench failed");
    end
    $finish;
  end

endmodule
