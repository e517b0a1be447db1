# Four-lane path stepper sign-off

# The design file is written from design.json by scripts/level_design.py (make designs), and defines the RTL's lane count as 4.
include = ["signoff/path_stepper_lanes4.limits.toml", "signoff/path_stepper.common.toml", "signoff/path_stepper_lanes4.power.$polarity.toml"]
design = "designs/path_stepper_lanes4.json"

# Bump polarity: a row of copies stacked an odd number of bump pitches away sees VDD and VSS swapped, and both are signed off
[vars]
polarity = "home"

[files]
synth = "build/lanes4/synth/path_stepper.v"
def = "build/lanes4/layout/13_finish.def"
gds = "build/lanes4/layout/path_stepper.gds"
