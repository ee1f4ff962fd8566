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
through the stock ORFS flow, runs one whole `pwrec run` pass on it, compares
the result with its baseline bar by bar, and plants the faults listed in
`tests/faults/table.tsv`.

A pass on your own block needs one configuration file (see the
specification, section Configuration):

    python3 -m pwrec check  blocks/imgpipe/pwrec/full.toml
    python3 -m pwrec run    blocks/imgpipe/pwrec/full.toml
    python3 -m pwrec compare blocks/imgpipe/pwrec/full.toml BASE_JUDGE RESULT_JUDGE

`make imgpipe` rebuilds both stock configurations of the full-size block from
committed files, and `make full` runs the pass on the frozen baseline.

| folder | content |
|---|---|
| pwrec/ | the tool: engine, Tcl layer, replay, judgement, comparison |
| blocks/imgpipe/ | RTL, constraints, flow settings, model, testbench and pwrec configurations of the test block |
| designs/, signoff/ | the block's description and sign-off configuration |
| tests/ | unit tests written from the specification, their cases, and the planted faults |
| tools/ | the stock flow runner and the bound on the leakage cut |
| runs/ | run records, report excerpts and placement pictures |

## Status

Figures are pending the first full-size run; this section is replaced by the
results and the known-issues list as they land.
