# vbe: vector bypass engine

The vector bypass engine sits between the load/store unit and the memory port of one core of a vector processor. It
forwards unit and small strides to the core's vector cache and executes large-stride and non-allocating vector
memory instructions itself as 8-byte requests on four memory channels. Load data returns in any order, waits in a
reorder buffer of eight 128x64 banks and is written to the register file eight elements a cycle. Bypassed stores are
checked against a copy of the cache tags in four 256x128 banks, and a hit invalidates the cached line. The block is
one flat level in ASAP7 at 940 ps (1.064 GHz) at the slow corner, with 12 SRAM macros.

<img src="runs/place_f9ccf89.png" width="240" alt="placed design: reorder banks south-west, tag banks east">

The picture is the placed design of commit f9ccf89, with its scan chains stitched: the reorder banks as two columns in
the south-west, the shadow-tag banks as two stacked pairs in the east.

**Status: not signed off.** No pass has yet reached a GDS. The second `make signoff` run, at commit 093c66e, built
the tree, repaired it and routed globally with no overflow and setup met against the flow's margin, then stalled in
detailed routing on RECTONLY violations of the double-width clock trunks (519 violations after the router's eighth
iteration, 498 of them on trunk nets) and was stopped (run record 10). The trunk rule is now double spacing alone
(commit b9185f7). The third pass, at that commit, reordered the scan chains by clock net after the tree and took 9,959
hold buffers against 14,396 (run record 09); it passed global routing, and its detailed routing had no RECTONLY
violation after the first iteration (32,940 in all) when it was stopped at this landing. Hold repair on the extracted routed database (`make eco`) has run only on ORFS's gcd design. The CI sequence
passed on a clean clone of commit b9185f7 with an empty HOME ("3 passed, 0 failed"); later commits change only the tree
stage and documents. The RTL is frozen at commit 89f69d9 (see below).

## Targets and results

Figures come from the run named in each row. "pass 2" is the `make signoff` run at commit 093c66e (run record
`runs/10_trunk_rule_route_stall.rst`) and "pass 3" the `make grt` run at commit b9185f7 (run record
`runs/09_scan_order_by_clock_net.rst`), both read from their stage logs and reports. Both use the placement of commit
0a58ec1, whose stage inputs are unchanged. "CI" is `bash .ci/run` on a clean clone of commit e7ed1fb ("3 passed, 0
failed"), from which the bench figures come.

| target | limit | result | run | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, after placement | 940 ps, WNS no worse than -47 ps | -15.8 ps, TNS -1,394 ps, ideal clocks | pass 2 | met |
| core clock, SS, after the clock tree | WNS 0 at sign-off | -24.3 ps after the tree's repair (`scan_out[7]`, whose chain now ends by its pin, not yet run); +2.3 ps at global route against the flow's 15 ps margin | pass 3 | met at global route, extraction not yet run |
| hold after the tree | 0 at SS and FF | -62.6 ps at SS, -112.4 ps at FF at global route, left to `make eco` | pass 3 | open |
| `stride_load_cycles` | at most 64 | 64 | CI | met |
| `request_latency` | at most 7 cycles | 6 | CI | met |
| `return_latency` | at most 7 cycles | 6 (6 with three waiters, R10) | CI | met |
| store rate at the review's strides | four elements a cycle | 4.00 at all five | CI | met |
| placed cells | about 50,000 | 89,985 instances at global route (9,959 hold buffers, 7,926 taps), 68,417 synthesised | pass 3 | open |
| `MERGE_DEPTH` | 8 to 24, nearest 50,000 cells | 8 | `runs/01_merge_depth.rst` | set |
| utilisation | 53% after clock tree and hold repair | 52% (19,708 um2 on the 158.436 x 237.870 um core; the outline comes from the first pass's 19,997 um2) | pass 3 | within a point |
| global-route overflow | none | 0, 30.19% usage, 1,030 mm | pass 3 | met |
| detailed routing | no violation | 519 after iteration 7, 498 of them RECTONLY on clock trunks; stopped | pass 2 | open |
| coverage (lines, branches) | 90% | 99.8%, 99.2% | CI | met |
| mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | CI | met |
| Vt mix | SLVT at most 32% | 0% SLVT at placement | `make check-vt-mix` on the placed database of f9ccf89 | met at placement |
| four-state reset simulation | no control output unknown | 23 bits known for 600 cycles | `make check-reset` | met |
| scan shift simulation | every chain | 8 chains of 1,497 to 1,498 flops flushed and captured | `make scan-shift` on the placed database of f9ccf89; on the reordered chains, run record 09 | met before routing |
| clock skew and insertion delay, IR drop, RC correlation, stage margins, DRC, LVS, extracted timing | the specification's | no routed database yet | | open |

## RTL freeze

The RTL is frozen at commit 89f69d9. From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The area A measured after the clock tree and hold repair of the pass is 19,997 um2
(cells, taps and macros). The outline that 53% gives is a core of 158.598 x 237.870 um (2,937 sites by 881 rows). The
core in use, 158.436 x 237.870 um, is three sites narrower and gives 53.06%, so it stays.

## What is closed and what is open

Closed: the specification (`doc/`), the two protocol models (`make model`), the RTL of every unit at full size with
the second review's five cases settled, the self-checking bench with twelve runs and a named case for each review
finding and each model counterexample, mutants and coverage in CI, the technology set-up, constraints for both modes,
the flow through global routing with its floorplan, macro, pin, grid, scan stitching and clock-gate splitting scripts,
the floorplan and scan check, the scan shift simulation, the four-state reset simulation and the scripts for the Vt
mix, RC correlation, stage margins and the clock tree. Setup after the clock tree closes at global route in both
passes (run records 07 and 10).

Open, in `signoff/pending`: the first full pass, which has not yet produced a routed database, GDS, views or a sign-off
run; hold after the tree; the cell count (89,985 against about 50,000); and the locked cell figure, which states twice
the requirement. Two flow changes wait for their first routed pass: the spacing-only trunk rule that should let
detailed routing converge (record 10) and the hold repair on the routed database (`make eco`), tested so far only on
ORFS's gcd design. The CI sequence took about 50 minutes on this machine beside a flow run, against an aim of 20.

## Using it

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, and
Debian's `rumur` for `make model`.

| command | does |
|---|---|
| `make test` | the CI sequence (`tests/run.sh`): lock, design, bench, coverage and mutants; the flow to placement with its gate and the floorplan and scan check; `signoff run --early` on the placed database |
| `make function` | `signoff run signoff/vbe.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow by stage into `build/flow`, each stage redone when its inputs' content changes |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/views` |
| `make signoff` | everything to GDS, the views, the full `signoff run`, then the project's own checks, with a verdict list in `build/signoff/verdicts.txt` |
| `make flow-check` | the floorplan and scan check on the placed database, and its bad cases |
| `make flow-congestion` | the global-route congestion map of the tag-bank region |
| `make scan-shift`, `make check-scan-shift` | the scan shift simulation on the placed or final database |
| `make check-reset`, `check-vt-mix`, `check-rc-correlation`, `check-stage-margins`, `check-clock-tree`, `check-cases` | the project's own checks and their bad cases (`doc/checks.rst`) |
| `make model` | both Murphi models and their fault runs |

`build/` may be a link to a folder outside the checkout. `make` rebuilds every result from committed files.

## Layout of the repository

`rtl/` the design, `tb/` the bench and macro models, `model/` the reference model and the protocol models,
`constraints/` the SDC of each mode, `flow/` the technology set-up, flow hooks, scan scripts and checks, `signoff/` the
sign-off configuration and pending list, `doc/` the specification, `runs/` the run records, `tests/` the CI sequence,
the reset simulation and the checks' bad cases.
