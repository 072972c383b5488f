include = ["signoff/alwar_ssq.limits.toml", "signoff/alwar_ssq_common.toml"]
name = "alwar_ssq-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/alwar_ssq/synth.v"
def = "build/alwar_ssq/final.def"
gds = "build/alwar_ssq/final.gds"
