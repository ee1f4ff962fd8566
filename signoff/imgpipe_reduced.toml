# imgpipe_reduced sign-off

include = "signoff/imgpipe_reduced.limits.toml"
design = "designs/imgpipe_reduced.json"

[vars]
BASE = "rvt"

[[macro]]
name = "fakeram7_256x32"

# modes
[[mode]]
name = "func"
sdc = ["blocks/imgpipe/sdc/imgpipe.sdc"]
vars = { PIX_PERIOD = "500" }

[[mode]]
name = "test"
sdc = ["blocks/imgpipe/sdc/imgpipe.sdc"]
vars = { PIX_PERIOD = "500" }

[files]
synth = "build/imgpipe_reduced/$BASE/results/asap7/imgpipe_reduced/base/1_2_yosys.v"
odb = "build/imgpipe_reduced/$BASE/results/asap7/imgpipe_reduced/base/6_final.odb"
gds = "build/imgpipe_reduced/$BASE/results/asap7/imgpipe_reduced/base/6_final.gds"
