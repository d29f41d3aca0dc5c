${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/models/ICGx1_ASAP7_75t_L.v
tests/models/fakeram_256x64.v
tests/models/fakeram_256x128.v
rtl/dqe_clock_gate.v
rtl/dqe_sram_256x64.v
rtl/dqe_sram_256x128.v
rtl/dqe_lane_position.v
rtl/dqe_lane_front.v
rtl/dqe_lane_trellis.v
rtl/dqe_lane_record.v
rtl/dqe_last_search.v
rtl/dqe_traceback.v
rtl/dqe_lane.v
tests/unit/lane_tb.sv
