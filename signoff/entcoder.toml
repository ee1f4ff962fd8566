# entcoder sign-off

include = "signoff/entcoder.limits.toml"
design = "designs/entcoder.json"

[vars]
BASE = "rvt"

# modes
[[mode]]
name = "func"
sdc = ["blocks/entcoder/sdc/entcoder.sdc"]
vars = { CORE_PERIOD = "690" }

[[mode]]
name = "test"
sdc = ["blocks/entcoder/sdc/entcoder.sdc"]
vars = { CORE_PERIOD = "690" }

[files]
synth = "build/entcoder/$BASE/results/asap7/entcoder/base/1_2_yosys.v"
odb = "build/entcoder/$BASE/results/asap7/entcoder/base/6_final.odb"
gds = "build/entcoder/$BASE/results/asap7/entcoder/base/6_final.gds"
