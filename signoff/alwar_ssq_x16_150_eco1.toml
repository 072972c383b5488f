# ECO one in the 150 MHz grade, laid into the routed grade by reconnecting its spare cells
# (make x16-150-eco1). Its function is the block's ECO one with the offer registered
# (eco/eco1_registered.patch), which gives the same outputs in the same cycles
# (make eco1-same-ports); its targets are the grade's.
include = ["signoff/alwar_ssq_x16_150.limits.toml", "signoff/alwar_ssq_common.toml"]
name = "alwar_ssq_x16_150-eco1"
design = "$build/design.json"

# The revision's build folder; a trial is judged with -D build=FOLDER -D base=FOLDER
[vars]
build = "build/alwar_ssq_x16_150_eco1"
base = "build/alwar_ssq_x16_150"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The kit's extra rules run in signoff/alwar_ssq_x16_150_full_deck.toml, as for the grade.
[decks]
extra_rules = false

# Only metal and via layers may change: no cell is added, removed, moved or resized, fill and
# decap cells stay, and the top metals (the grid) keep every shape. Metal5 and Via4 change too,
# since the router did not close the revision on Metal1 to Metal4 (make report-layer-diff counts
# the shapes on each layer). The new flops are spare flops, clocked and stitched at base.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[mode]]
name = "func"
sdc = ["constraints/alwar_ssq_func.sdc"]
vars = { SSQ_CLK_PERIOD_NS = "6.666", SSQ_CROSSING_NS = "6.4" }

[[mode]]
name = "shift"
sdc = ["constraints/alwar_ssq_shift.sdc"]
vars = { SSQ_CROSSING_NS = "6.4" }
