# LAYER RESERVE
# M6 is the only horizontal layer over the macros and carries no cell pins, so its reserve for the
# detailed router comes down from the platform's 25% to 15%. M2 to M5 keep 25% for pin access.
set_global_routing_layer_adjustment M6 0.15
