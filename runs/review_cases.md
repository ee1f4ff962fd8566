# Routed review cases on imgpipe_reduced

Two whole passes were run on the reduced block's frozen stock-flow result
with `make review-cases`, at the code of commit `7cdfb93`, four threads
each, one after the other. Each case configuration is a copy of the
reduced block's with one forced edit (`optimize.forced_edits`) that is
added to the change list after the OpenSTA check, so that it reaches the
route unchecked. The work folders were `build/review_cases/backout` and
`build/review_cases/unclosable`. The second pass reused the first's
baseline judgement and empty-list route, whose keys matched.

Both cases force an edit onto the same trunk. `_4370_` (NAND2x2, SLVT)
feeds every `cur_word` register of the line store through `rebuffer677`
and `rebuffer680`, and the paths through it are SLVT from the launching
register (`u_cfg.width[0]`) on. On the `cur_word` paths only the capture
registers (DFFHQx4, RVT) have a Vt step left. The baseline has func SS setup WNS -1.47 ps and
TNS -3.40 ps on these endpoints.

The leakage cut misses its 15% in every result below, as it does in the
reduced pass without any forcing. Both tests therefore judge every bar but
that one, and print it.

## Back-out within two rounds (review finding 3)

The forced edit downsizes `_4370_` to NAND2x1_ASAP7_75t_SL. After the
first route, 32 passing endpoints failed setup in
each slow scenario. The back-out named the forced edit on the first
failing endpoint, and reverted nothing else:

```
pwrec: back-out: reverted size _4370_ for u_core.g_stage\[0\].u_filter.u_store.cur_word\[17\]$_SDFF_PN0_/D (test_slow setup)
pwrec: back-out reverted 1 edits
```

The second round's list (`changes_round2.txt`) no longer holds it, and the
delivered database has `_4370_` at NAND2x2_ASAP7_75t_SL. The in-place
closure then made one Vt change (`col[9]` register, RVT to LVT) on an
endpoint that was already failing in the baseline.

| result | leakage cut | setup WNS func SS (ps) | setup TNS func SS (ps) | passing endpoints failing (func SS) | hold violations | bars missed |
|---|---|---|---|---|---|---|
| baseline | | -1.47 | -3.40 | | 0 | |
| round 1, forced downsizing | 8.52% | -18.67 | -518.47 | 32 | 0 | leakage, setup WNS, TNS and passing endpoints in func SS and test SS |
| round 2, after the back-out | 8.49% | -1.31 | -2.71 | 0 | 0 | leakage |
| closed (delivered) | 8.47% | -1.14 | -1.42 | 0 | 0 | leakage |
| Vt-only list | 7.98% | -1.47 | -3.40 | 0 | 0 | leakage |

Both routes touched about 70 nets with no router violation. The pass took
32.9 minutes: 7.7 in the optimize step, 7.0 in the empty list's route, 7.4 and
6.7 in the two replays and routes, and 0.3 in the back-out. The test
passed.

## Unclosable path (review finding 11)

The forced edit removes `rebuffer677` (BUFx6f_ASAP7_75t_SL), which puts its
fan-out back on `_4370_`. The case allows one routed round, so the
back-out has no route left for its reverts, and a removal cannot be undone
in the timers on the routed result in any case. After the route, 34
passing endpoints failed setup in each slow scenario, by up to 24.6 ps. The
in-place closure made 53 Vt changes, nearly all on the capture registers
(33 from RVT to LVT and 16 from LVT to SLVT). This recovered about 6 ps of
WNS, not the 25 ps needed, and cost most of the leakage cut.

| result | leakage cut | setup WNS func SS (ps) | setup TNS func SS (ps) | passing endpoints failing (func SS) | hold violations | bars missed |
|---|---|---|---|---|---|---|
| baseline | | -1.47 | -3.40 | | 0 | |
| round 1, forced removal | 8.77% | -26.23 | -485.45 | 34 | 0 | leakage, setup WNS, TNS and passing endpoints in func SS and test SS |
| closed (delivered) | 3.30% | -19.95 | -369.08 | 33 | 0 | the same seven |
| Vt-only list | 7.98% | -1.47 | -3.40 | 0 | 0 | leakage |

The pass took 18.0 minutes: 7.6 in the optimize step, 5.7 in the route and 1.6 in
the closure. The test failed. The pass delivered the closed result, with
33 newly failing setup endpoints in each slow scenario, although the
Vt-only list met every timing bar:

```
AssertionError: delivered closed, which missed ['standard-cell leakage at least 15% below base (typical)',
  'setup WNS no worse (func_SS)', 'setup TNS no worse (func_SS)', 'no passing endpoint fails setup (func_SS)',
  'setup WNS no worse (test_SS)', 'setup TNS no worse (test_SS)', 'no passing endpoint fails setup (test_SS)']
```

The cause is the delivery rule of `run_pass`. It takes the Vt-only list
only when that list meets every bar, and on the reduced block it misses
the leakage cut, so a result that breaks setup was delivered. The
specification's section on the Vt-only change list delivers it whenever
the routed result cannot be closed. The test stays in and fails until the
rule follows the specification.

To check the test itself, the case was run once more on a scratch copy of
the code in which the Vt-only list is also taken when it misses fewer bars
than the routed result. That change was not committed. The pass took 18.1
minutes, repeated every figure of the table above to the last digit, and
delivered the Vt-only list with `rebuffer677` in place, and the test
passed.

## Not checked

The cases were run once each, at four threads. Sign-off's own run
(`signoff run`) was not made on the delivered results. The bars above are
the pass's own `compare` judgements, on fresh extraction. The tests check
the back-out and the delivery through the figures in `pass.json`, the
change lists, the run's log and the delivered database. They do not check
the guard band or the pass time against the full-size budget.
