# Path stepper sign-off

include = ["signoff/path_stepper.limits.toml", "signoff/path_stepper.common.toml", "signoff/path_stepper.power.$polarity.toml"]
design = "design.json"

# Bump polarity: at a 350 um width every other copy in an east-west row sees VDD and VSS swapped, and both are signed off
[vars]
polarity = "home"

[files]
synth = "build/synth/path_stepper.v"
def = "build/layout/13_finish.def"
gds = "build/layout/path_stepper.gds"
