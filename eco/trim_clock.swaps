# Clock buffers of final-18 that the trim ECO moves to another threshold
# voltage. Each line: instance, master in final-18, new master. The masters
# of a line share their footprint and pins, so no wire changes.
#
# core_clk skew at SS
# The latest sinks (predictor slice registers, 335.5 ps at SS without derate)
# sit behind clkbuf_5_7__f_core_clk_regs, whose branch cannot be made faster
# without new cells and wires: its buffers are SLVT already. The earliest
# sinks are delayed instead, by LVT buffers on branches whose latest sink
# stays at least 45 ps short of the tree's latest: the shadow SRAMs of the
# write checker and the registers behind the fault injector's and command
# monitor's clock gates (run tree-19 in the run record of the trim ECO). The
# shadow SRAM u_write_checker.macro[5] keeps its SLVT buffer, since its input
# wd_in[55] has only 2.7 ps of hold at FF.
u_write_checker.macro[6].shadow.macro_clock_buffer  BUFx24_ASAP7_75t_SL  BUFx24_ASAP7_75t_L
u_write_checker.macro[7].shadow.macro_clock_buffer  BUFx24_ASAP7_75t_SL  BUFx24_ASAP7_75t_L
u_write_checker.macro[4].shadow.macro_clock_buffer  BUFx24_ASAP7_75t_SL  BUFx24_ASAP7_75t_L
u_mark_table.u_rf_odd.u_macro_clock_buffer          BUFx24_ASAP7_75t_SL  BUFx24_ASAP7_75t_L
clkbuf_4_11_0_core_clk_regs                         BUFx12_ASAP7_75t_SL  BUFx12_ASAP7_75t_L
clkbuf_2_2_0_core_clk_regs                          BUFx12_ASAP7_75t_SL  BUFx12_ASAP7_75t_L
delaybuf_4_core_clk                                 BUFx24_ASAP7_75t_SL  BUFx24_ASAP7_75t_L
#
# transmit lanes
# Each lane's forwarded clock is launched by a rising flop on device buffer
# 1 and a falling flop on device buffer 2. In final-18 the data flops were
# clocked 3.3 ps earlier than that falling flop at SS (release 1.2: 1.3 ps),
# so the pins switched early against the tx_clk edge that it launches, and
# the worst hold of both lanes was on that edge. An SLVT device buffer 2
# brings that edge 7.7 ps earlier at SS. The data flops on the same buffer
# come earlier with it, on both edges, which the per-pin launch cells of
# eco/trim_lanes.swaps take up.
tx_device_buffer0_212400                            BUFx12_ASAP7_75t_L   BUFx12_ASAP7_75t_SL
tx_device_buffer1_212567                            BUFx12_ASAP7_75t_L   BUFx12_ASAP7_75t_SL
