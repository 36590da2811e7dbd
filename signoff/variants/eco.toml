# ============================================================================
# eco.toml : sources, frozen start and goal of the ECO revision
# ============================================================================
# The RTL is the base RTL with the patches of eco/ applied. make eco-rtl
# writes the patched copy and this design file, which follows design.json.
design = "build/eco/design.json"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Macros and the power grid are held by make check-eco-frozen, because
# [frozen] has no item for them.
[frozen]
start  = "build/base/final/tms.odb"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["merge.first_heap*"]
reason = "the ECO is made on the routed base database; its two pointer flops are new sinks on existing clock leaves"

[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 300
