name = "horsham_sue-late_change"
include = ["signoff/horsham_sue.limits.toml", "signoff/horsham_sue.common.toml"]
design = "designs/late_change.json"

# FILES
# The revision is an ECO on the signed-off base layout.
[files]
synth = "build/eco/synth/horsham_sue.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"
