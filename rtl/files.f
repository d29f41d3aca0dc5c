rtl/dqe_sync.v
rtl/dqe_reset_sync.v
rtl/dqe_clock_gate.v
rtl/dqe_sram_256x64.v
rtl/dqe_sram_256x128.v
rtl/dqe_reg_port.v
rtl/dqe_regs.v
rtl/dqe_dispatch.v
rtl/dqe_rate_load.v
rtl/dqe_out_merge.v
rtl/dqe_last_search.v
rtl/dqe_traceback.v
rtl/dqe_lane_front.v
rtl/dqe_lane_position.v
rtl/dqe_lane_record.v
rtl/dqe_lane_trellis.v
rtl/dqe_lane.v
rtl/bistort_dqe.v
