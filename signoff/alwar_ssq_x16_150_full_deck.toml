include = ["signoff/alwar_ssq_x16_150.limits.toml", "signoff/alwar_ssq_common.toml"]
name = "alwar_ssq_x16_150-full-deck"
design = "design_x16_150.json"

# signoff run signoff/alwar_ssq_x16_150_full_deck.toml --only drc: the grade's final GDS, or
# another build of it with -D build=FOLDER (the ECO revision's, for one)

[vars]
build = "build/alwar_ssq_x16_150"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The kit's main and extra rules, run once on the final GDS before hand-off
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/alwar_ssq_func.sdc"]
vars = { SSQ_CLK_PERIOD_NS = "6.666", SSQ_CROSSING_NS = "6.4" }

[[mode]]
name = "shift"
sdc = ["constraints/alwar_ssq_shift.sdc"]
vars = { SSQ_CROSSING_NS = "6.4" }
