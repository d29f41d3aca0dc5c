${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/models/ICGx1_ASAP7_75t_L.v
rtl/dqe_clock_gate.v
rtl/dqe_traceback.v
tests/unit/traceback_tb.sv
