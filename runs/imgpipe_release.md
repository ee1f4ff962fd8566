# Release 1.0 run on imgpipe

The release was run from a clean clone of the repository with an empty
build folder and an empty HOME, in `/var/cache/jhumar-pwr/release`. `make
imgpipe` rebuilt both stock configurations of the full-size block from the
committed files at commit `c26fe73`. The clone was then moved to commit
`0430687`, the pwrec code of release 1.0, whose block sources, constraints
and flow settings are those of `c26fe73`, and `make full` ran one pass on
the rebuilt RVT baseline. signoff 1.6d judged the delivered result in
fresh processes.

## Baseline rebuild

Both flows ran side by side on six cores each, beside a full-size pass and
two engine runs. The kernel's out-of-memory killer stopped the RVT flow in
detailed routing after 47.6 minutes (11.6 GB at the stop), while the LVT
flow's detailed route, a full-size pass and two engine runs held the rest
of the 47 GB.
`make imgpipe` nevertheless exited 0, because the target ended with a bare
`wait`. That is fixed in commit `5c60f39`. A second `make imgpipe`
found the LVT flow up to date and resumed the RVT flow at detailed routing.

| flow | minutes |
|---|---|
| LVT, whole flow | 79.4 |
| RVT, to the stop in detailed routing | 47.6 |
| RVT, resumed from detailed routing | 40.9 |

Both final databases are byte for byte the frozen ones that every earlier
pass started from:

    35c6cad3e44cf3079897...  release/build/imgpipe/rvt/results/asap7/imgpipe/base/6_final.odb
    35c6cad3e44cf3079897...  build/imgpipe/rvt/results/asap7/imgpipe/base/6_final.odb
    96ee4f36bd26d1d21d84...  release/build/imgpipe/lvt/results/asap7/imgpipe/base/6_final.odb
    96ee4f36bd26d1d21d84...  build/imgpipe/lvt/results/asap7/imgpipe/base/6_final.odb

The baseline figures and the baseline's sign-off in `runs/imgpipe_baseline.md`
and `runs/imgpipe_pass2.md` therefore stand for the release unchanged.
