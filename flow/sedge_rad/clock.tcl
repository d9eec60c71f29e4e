# Sedge-RAD clock tree settings

# Clock wires are priced on M5, where the tree's upper levels run, and the tree is built of SLVT
# buffers for a short insertion delay.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40

# Memory clock pins
# The tree builder puts macros on a tree of their own, clocked far ahead of the registers, which costs
# hold buffers on every macro input. The fourteen memory clock pins are taken off before the tree is
# built and hung on the nearest leaf of the register tree of their own clock afterwards.
set memory_clock_pins {fakeram_256x128 {clk} fakeregfile_128x64 {wclk rclk}}
set memory_clock_buffer BUFx4_ASAP7_75t_SL

# Hold
set hold_margin 10
