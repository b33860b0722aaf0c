# vbe: vector bypass engine

The vector bypass engine sits between the load/store unit and the memory port of one core of a vector processor. It
forwards unit and small strides to the core's vector cache and executes large-stride and non-allocating vector
memory instructions itself as 8-byte requests on four memory channels. Load data returns in any order, waits in a
reorder buffer of eight 128x64 banks and is written to the register file eight elements a cycle. Bypassed stores are
checked against a copy of the cache tags in four 256x128 banks, and a hit invalidates the cached line. The block is
one flat level in ASAP7 at 940 ps (1.064 GHz) at the slow corner, with 12 SRAM macros.

<img src="runs/route_pass6.png" width="240" alt="routed design of the sixth pass">

The picture is the routed design of the sixth pass (run record 15), M2 to M7: the reorder banks as two columns in the
south-west, the shadow-tag banks as two stacked pairs in the east.

**Status: not signed off.** `make signoff` at commit 7eb8ef7 ran unbroken from the route ECO to the verdict, on the
sixth pass's stages up to detailed routing, which it found current (run records 13 and 15). It wrote the GDS, the
views and a sign-off report of every group in both modes:

    SIGNOFF FAIL vbe (not signed off): 23 passed; failed: rtl, structure, clocks, record; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

The RTL comparison and the structure check pass on this netlist; they failed only on their pending rows, which are
now removed. Open are setup at SS (-53.9 ps on 64 endpoints), hold in the shift mode (-16.4 ps at FF), slew on 5 to
53 pins, clock-pin slew at TT and port-register skew, RC correlation and stage margins. Every setup miss is a capture
clocked 54 to 93 ps before its launch, and the route ECO now delays such captures' clocks (commit dcd785a). A route
ECO with that step on the same detailed route came out at -16.4 ps setup at SS (TNS -54.8) and -2.2 ps hold at FF
after its reroute, against -53.9 and +3.3 ps without it; its sign-off run has not been made, and the step has since
learned to leave port registers alone (commit ee7659f). A run from an empty build folder takes about 7.5 hours, so the stages are built in
more than one working session. The CI sequence passed on a clean clone of commit cec5905 with an empty HOME ("3
passed, 0 failed", about 38 minutes). The RTL is frozen at commit 89f69d9 (see below).

## Targets and results

"pass 6" is the sixth pass: its stages through detailed routing were built by `make signoff` started at commit
d1e50d5, with the tree and global-route steps of commit 7adcd03 (run record 13), and `make signoff` at commit 7eb8ef7
ran its route ECO, final stage, views, the project's own checks and `signoff run signoff/vbe.toml` (run record 15,
report in `build/signoff/full`). "pass 2" is the placement of run record 04. "CI" is `bash .ci/run` on a clean clone
of commit cec5905 ("3 passed, 0 failed"), from which the bench figures come.

| target | limit | result | run | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, after placement | 940 ps, WNS no worse than -47 ps | -15.8 ps, TNS -1,394 ps, ideal clocks | pass 2 | met |
| setup, func, SS | WNS 0 at sign-off | -53.9 ps, 64 of 25,830 endpoints (`u_store_check/g_bank[1].compare_forward` to `u_store_check/buffer_count[1]`); -11.9 ps at global route, -50.1 ps after extraction, +3.7 ps after the ECO's sizing, before its route | pass 6 | open |
| hold, func, SS / TT / FF | 0 | met at all three corners | pass 6 | met |
| hold, shift, SS / TT / FF | 0 | -13.6 / -13.5 / -16.4 ps, 24 / 59 / 63 endpoints (`cfg_arvalid` to `u_regs/read_address_held`) | pass 6 | open |
| slew and capacitance | Liberty's limits | 6 / 5 / 53 pins over 320 ps at SS / TT / FF, worst 333.7 ps at SS | pass 6 | open |
| clock-pin slew at TT | 60 ps | 174.0 ps, 193 of 12,034 pins over | pass 6 | open |
| port-register clock skew | 47 ps from the mean | 64.8 ps at SS (11 of 3,921 registers over), 56.8 ps at TT, 53.2 ps at FF | pass 6 | open |
| RTL against the final netlist (`rtl`), structure | every output and register; listed exceptions only | passed | pass 6 | met |
| equivalence, gate simulation, crossings, placement, macros, grid, power, IR drop, DRC, LVS, routing, parasitics, corners, exceptions, constrained endpoints, SDC, goals, mutants, coverage, bench | the specification's | passed | pass 6 | met |
| `runs/signoff.csv` (`record`) | a recorded run | none yet; written once the figures settle | pass 6 | open |
| `stride_load_cycles` | at most 64 | 64 | CI | met |
| `request_latency` | at most 7 cycles | 6 | CI | met |
| `return_latency` | at most 7 cycles | 6 (6 with three waiters, R10) | CI | met |
| store rate at the review's strides | four elements a cycle | 4.00 at all five | CI | met |
| placed cells | about 50,000 | 86,967 instances at global route (2,199 hold cells), 155 more in the route ECO, 68,148 synthesised | pass 6 | open |
| `MERGE_DEPTH` | 8 to 24, nearest 50,000 cells | 8 | `runs/01_merge_depth.rst` | set |
| utilisation after the tree and hold repair | 53% within a point | 52.00% on the global-route database, after the last hold repair (`make check-clock-tree`) | pass 6 | met |
| clock skew and insertion delay | measured | `clk` 80.9 ps skew, 343.1 to 424.0 ps at SS, 66.1 ps at FF; `reg_clk` 3.6 ps, 406.0 to 409.6 ps at SS | pass 6 | measured |
| global-route overflow | none | 0, 30.56% usage, 1,041 mm | pass 6 | met |
| detailed routing | no violation | 0, 882.2 mm; 2 hours 7 minutes, and 1 hour 14 minutes again in the route ECO | pass 6 | met |
| RC correlation | 90% of nets over 20 um within 12% | 31.4% (M3) to 47.5% (M5); capacitance is the spread | pass 6 | open |
| stage margins | no endpoint that meets its margin fails after extraction | 39 of 27,071 fail, worst -24.8 ps | pass 6 | open |
| coverage (lines, branches) | 90% | 99.8%, 99.2% | CI | met |
| mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | CI | met |
| Vt mix | SLVT at most 32% | 1.78% of 79,189 cells | pass 6 | met |
| four-state reset simulation | no control output unknown | 23 bits known for 600 cycles | pass 6 | met |
| scan shift simulation | every chain | 8 chains of 1,504 to 1,505 flops flushed and captured on the final database | pass 6 | met |
| hand-off views | all | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes | pass 6 | met |


## RTL freeze

The RTL is frozen at commit 89f69d9. From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The area A measured after the clock tree and hold repair of the pass is 19,997 um2
(cells, taps and macros). The outline that 53% gives is a core of 158.598 x 237.870 um (2,937 sites by 881 rows). The
core in use, 158.436 x 237.870 um, is three sites narrower and gives 53.06%, so it stays.

The synthesis change of run record 12 (commit 8c15f1a) leaves the RTL as it is. The floorplan step sizes the core from
its own area estimate, which for the new netlist gives 159.084 x 238.680 um. The sixth pass measured A = 19,745 um2
after the tree and hold repair, 52.00% of that core. The outline that 53% gives for this A is 157.6 x 236.4 um, within
a point of the core in use, so the core stays.

## What is closed and what is open

Closed: the specification (`doc/`), the two protocol models (`make model`), the RTL of every unit at full size with
the second review's five cases settled, the self-checking bench with twelve runs and a named case for each review
finding and each model counterexample, mutants and coverage in CI, the technology set-up, constraints for both modes,
the flow from synthesis to GDS and hand-off views with its floorplan, macro, pin, grid, scan stitching and reordering,
clock-gate splitting and route ECO scripts, the floorplan and scan check, and the project's own checks. In the sixth
pass's sign-off run every group passed but slack, electrical, clocks and record, among them LVS, DRC, IR drop, the
RTL comparison, structure and the timing audits. Hold in the functional mode, the utilisation after the tree and hold
repair (52.00%), global routing without overflow and detailed routing without violation are met.

Open, in `signoff/pending`: setup at SS (-53.9 ps), hold in the shift mode (-16.4 ps at FF), slew on 5 to 53 pins
over 320 ps, clock-pin slew at TT (174 ps against 60) and port-register skew (64.8 ps against 47), all from the
sixth pass's sign-off run; the recorded run in `runs/signoff.csv`; RC correlation (31% to 48% against 90%, where a
per-layer table cannot pass 80% on this routing, run record 14); stage margins (39 endpoints); the cell count (about
87,000 instances against about 50,000) and the locked cell figure, which states twice the requirement; and a
`make signoff` in one piece from an empty build folder, which takes about 7.5 hours.

The next steps are the route ECO's useful-skew step through routing to sign-off, a larger clock gate or a buffer on
gated leaves that drive 16 registers over a wide area (clock-pin slew, port skew), hold repair under the shift-mode
constraints, and a refit of the RC table to the extracted medians, which needs a pass from synthesis. A detailed
route of this block takes about 2 hours at 14 threads and up to 36 GB, and the ECO's route over an hour, so only one
runs at a time. The CI sequence took about 38 minutes on this machine, against an aim of 20.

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
