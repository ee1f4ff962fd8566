# imgpipe drop 2 after one pwrec pass

include = "signoff/imgpipe2.limits.toml"
design = "designs/imgpipe2.json"
name = "imgpipe2-pwrec"

[vars]
BASE = "rvt"
PASS = "build/pwrec/imgpipe2"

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
synth = "build/imgpipe2/$BASE/results/asap7/imgpipe2/base/1_2_yosys.v"
odb = "$PASS/result.odb"
gds = "$PASS/gds/result.gds"

# The pass changes only masters and removes buffers; ports, pin shapes and
# the outline stay as the baseline has them.
[frozen]
start = "build/imgpipe2/$BASE/results/asap7/imgpipe2/base/6_final.odb"
keep = ["logic", "pins", "outline"]
reason = "a leakage recovery pass swaps masters and removes buffers only"
