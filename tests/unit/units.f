${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/models/ICGx1_ASAP7_75t_L.v
tests/models/fakeram_256x64.v
tests/models/fakeram_256x128.v
rtl/dqe_sync.v
rtl/dqe_reset_sync.v
rtl/dqe_clock_gate.v
rtl/dqe_sram_256x64.v
rtl/dqe_reg_port.v
rtl/dqe_regs.v
rtl/dqe_dispatch.v
rtl/dqe_rate_load.v
rtl/dqe_out_merge.v
tests/unit/units_tb.sv
