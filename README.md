# pwrec

pwrec recovers standard-cell leakage on routed ASAP7 blocks. It reads the routed
database, the constraints of both modes, the Liberty files of the three Vt
flavors and the extracted parasitics. It chooses a Vt and a size for every cell
together, removes buffers and hold cells whose margin routing has made needless,
and writes each edit to a change list. The change list replays on a fresh copy
of the start database, the router finishes the touched nets, and the result is
judged on fresh extraction. The engine is Python. A Tcl layer inside OpenROAD
exports the design and applies the edits.

The tool is specified in [doc/spec.rst](doc/spec.rst). The test block is
specified in [doc/imgpipe.rst](doc/imgpipe.rst), and the review of the plan is
kept in [doc/design_review.rst](doc/design_review.rst).

## Running it

The test command, which CI runs from a clean checkout, is

    make ci

It runs the unit tests and the model tests, takes the reduced image pipeline
through the stock ORFS flow, runs one whole `pwrec run` pass on it and prints
its bar table, and plants the faults listed in `tests/faults/table.tsv`. CI
fails on a crash, bad input, a failing test or a planted fault that no check
catches. A bar that the reduced pass misses is printed and listed below.

A pass on a block needs one configuration file (see the specification,
section Configuration):

    python3 -m pwrec check   blocks/imgpipe/pwrec/full.toml
    python3 -m pwrec run     blocks/imgpipe/pwrec/full.toml
    python3 -m pwrec compare blocks/imgpipe/pwrec/full.toml BASE_JUDGE RESULT_JUDGE

| target | does |
|---|---|
| `make ci` | the CI run above |
| `make unit` | unit and model tests only |
| `make imgpipe` | both stock configurations of the full-size block, from committed files (about 75 minutes each on six cores) |
| `make full` | one pass on the frozen full-size baseline |
| `make faults` | plants and checks the fault table |

| folder | content |
|---|---|
| pwrec/ | the tool: engine, Tcl layer, replay, judgement, comparison |
| blocks/imgpipe/ | RTL, constraints, flow settings, model, testbench and pwrec configurations of the test block |
| designs/, signoff/ | the block's description and sign-off configuration |
| tests/ | unit tests written from the specification, their cases, and the planted faults |
| tools/ | the stock flow runner, the bound on the leakage cut, the placement picture and the pass summary |
| runs/ | run records, report excerpts and placement pictures |

The project needs OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts with the
asap7 platform, signoff, python3 with numpy, and pytest, which `.ci/run`
installs.

## Status

PENDING
