# M6 carries the reorder buffer's read and write buses across the eight bank columns, since over a macro
# it is the only layer that runs across: the macros' obstructions take M1 to M4, and M5 and M7 run
# upright. The stock reserve of a quarter of each layer is kept for pin access, and no pin of a cell, a
# macro or the block lies on M6, so M6 keeps a tenth.
set_global_routing_layer_adjustment M6 0.10

