# Sedge-RAD clock tree settings

# Clock wires are priced on M5, where the tree's upper levels run, and the tree is built of SLVT
# buffers for a short insertion delay.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40

# Memory clock pins
# The tree builder puts macros on a tree of their own. The fourteen memory clock pins are taken off before the
# tree is built, and each is then hung on a branch of its own from the root net of its register tree.
set memory_clock_pins {fakeram_256x128 {clk} fakeregfile_128x64 {wclk rclk}}
set memory_clock_buffer BUFx4_ASAP7_75t_SL
# Lead of each memory clock pin over the registers' mean clock arrival, slow corner
set memory_clock_lead 100

# Setup and hold
# The flow's extraction reads about 8 ps more setup delay than sign-off's on the worst paths (r12), so setup is
# repaired to a margin from global routing on. At 17 ps, release 1.1 signed off at +22.4 ps, under release 1.0's
# +24.2 ps; at 22 ps trial t19 (r16) signed off at +36.1 ps with 78 fewer cells than at 17 (t18).
set setup_margin 22
set hold_margin 10
# On the routed database hold is repaired 2 ps further: sign-off's extraction put four scan hops of r17's first run
# 0.2 to 1.2 ps under the flow's 10 ps.
set routed_hold_margin 12
# Power recovery on the routed database: logic cells with more setup slack than this (ps) move to a slower and less
# leaky threshold voltage, SLVT to LVT and LVT to RVT. In trial t26 (r16) 15,974 cells moved, and the standard cells
# drew 11.28 mW at sign-off's power check against 11.44 mW without the step (t21), with setup at SS unchanged.
set vt_raise_steps {{_SL _L} {_L _R}}
set vt_raise_guard 40

# Scan chains
# After the tree each chain is reordered: flops looked at ahead of the old order (here all of a chain's), and
# the detour in microns that each picosecond is worth by which a hop's capture clock comes more than the
# threshold (slow corner) after its launch clock
set scan_order_window 400
set scan_order_penalty 2
set scan_order_threshold 5
