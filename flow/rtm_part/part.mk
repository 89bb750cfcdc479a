# rtm_part level

LEVELS += rtm_part

rtm_part_TOP    = rtm_part
rtm_part_RTL    = rtl/rtm_clock_gate.sv rtl/rtm_sram_2p_128x64.sv rtl/rtm_sram_1p_256x64.sv \
                  rtl/rtm_sram_2p_64x64.sv rtl/rtm_mitq.sv rtl/rtm_lane.sv rtl/rtm_cfg.sv \
                  rtl/rtm_thermal.sv rtl/rtm_ref_timers.sv rtl/rtm_port_ctrl.sv \
                  rtl/rtm_token_client.sv rtl/rtm_sched.sv rtl/rtm_part.sv
rtm_part_SDC    = constraints/rtm_part_func.sdc
rtm_part_MACROS = fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64
rtm_part_CONFIG = flow/rtm_part/config.mk
rtm_part_FLOW   = flow/rtm_part/floorplan.tcl flow/rtm_part/pins.tcl flow/rtm_part/pdn.tcl \
                  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/taps.tcl \
                  flow/common/report_timing.tcl flow/common/layout_image.tcl
rtm_part_CTS_FLOW   = flow/rtm_part/cts.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl \
                      flow/common/report_stage.tcl
rtm_part_ROUTE_FLOW = flow/rtm_part/route.mk flow/rtm_part/port_buffers.tcl
rtm_part_FINAL_FLOW = flow/common/layout_image.tcl
rtm_part_SIGNOFF = signoff/rtm_part.toml
rtm_part_PARAMETERS ?=
