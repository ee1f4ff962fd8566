# imgpipe sign-off

include = "signoff/imgpipe.limits.toml"
design = "designs/imgpipe.json"

[vars]
BASE = "rvt"

[[macro]]
name = "fakeram7_256x32"

# modes
[[mode]]
name = "func"
sdc = ["blocks/imgpipe/sdc/imgpipe.sdc"]
vars = { PIX_PERIOD = "1000" }

[[mode]]
name = "test"
sdc = ["blocks/imgpipe/sdc/imgpipe.sdc"]
vars = { PIX_PERIOD = "1000" }

[files]
synth = "build/imgpipe/$BASE/results/asap7/imgpipe/base/1_2_yosys.v"
odb = "build/imgpipe/$BASE/results/asap7/imgpipe/base/6_final.odb"
gds = "build/imgpipe/$BASE/results/asap7/imgpipe/base/6_final.gds"
