# vbe: vector bypass engine

The vector bypass engine sits between the load/store unit and the memory port of one core of a vector processor. It
forwards unit and small strides to the core's vector cache and executes large-stride and non-allocating vector
memory instructions itself as 8-byte requests on four memory channels. Load data returns in any order, waits in a
reorder buffer of eight 128x64 banks and is written to the register file eight elements a cycle. Bypassed stores are
checked against a copy of the cache tags in four 256x128 banks, and a hit invalidates the cached line. The block is
one flat level in ASAP7 at 940 ps (1.064 GHz) at the slow corner, with 12 SRAM macros.

<img src="runs/route_pass4.png" width="240" alt="routed design of the fourth pass">

The picture is the routed design of the fourth pass (run record 11), M2 to M7: the reorder banks as two columns in the
south-west, the shadow-tag banks as two stacked pairs in the east.

**Status: not signed off.** The fourth pass (commit 9b81f26, run record 11) is the only one so far with a routed
database, a GDS and a `signoff run` of every group. Its route ECO was stopped and its final stage run by hand, and its
sign-off run failed slack, electrical, rtl and structure and was stopped at the landing without a verdict line. Since
then synthesis keeps the flops without reset that the RTL comparison could not partner (run record 12; the `rtl`
check passes on that synthesis), and hold repair uses the library's delay cells (run record 13). The fifth pass
(commit c56ecc0) was stopped in global routing, whose overflow its 8,053 hold buffers had caused. The sixth pass,
`make signoff` started at commit d1e50d5 with the stages from the tree on at commit 7adcd03, rebuilt every stage from
the new synthesis: 1,947 and 252 hold cells, global routing with no overflow, setup -11.9 ps at global route, and the
utilisation target met (52.00%). Its detailed route ended without a violation after 2 hours 7 minutes, but
extraction put setup at -50.1 ps. The route ECO's sizing and hold buffers brought that to +3.7 ps setup at SS and
+5.0 ps hold at FF on the extracted wires, but its detailed route of the 680 changed nets went through the whole
block again and was stopped at the landing, so the pass has no GDS or sign-off run yet. Both routed passes lose 20 to 40 ps of setup between global
routing and extraction, and the RC table's capacitance is 1% to 14% low (run records 13 and 14).
The CI sequence passed on a clean clone of commit 9bd4fb9 with an empty HOME ("3 passed, 0 failed", about 42
minutes beside the flow run). The RTL is frozen at commit 89f69d9 (see below).

## Targets and results

"pass 4" is the run of run record `runs/11_first_routed_pass.rst`: `make signoff` at commit 9b81f26 through detailed
routing, the final stage by hand on that route, then `signoff run signoff/vbe.toml` (report in
`build/signoff/full`) and the project's own checks. "pass 3" is the `make grt` run at commit b9185f7 (run record 09).
Both use the placement of commit 0a58ec1, whose stage inputs are unchanged. "pass 6" is `make signoff` started at
commit d1e50d5, with the tree and global-route steps of commit 7adcd03, through detailed routing and the start of
its route ECO (run record 13), and `make check-clock-tree` on its global-route database. "CI" is `bash .ci/run` on a clean clone of commit 9bd4fb9
("3 passed, 0 failed"), from which the bench figures come.

| target | limit | result | run | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, after placement | 940 ps, WNS no worse than -47 ps | -15.8 ps, TNS -1,394 ps, ideal clocks | pass 2 | met |
| setup, func, SS | WNS 0 at sign-off | -20.0 ps, 58 endpoints (`u_addr_gen/lanes_addr[65]` to `u_merge_table/g_entry[6].sector[15]`); -0.6 ps at global route; +8.3 ps after sizing in a scratch ECO session. Pass 6: -11.9 ps at global route, -50.1 ps after extraction (329 endpoints), +3.7 ps after the ECO's sizing, before its reroute (stopped) | pass 4, pass 6 | open |
| hold, func, SS / TT / FF | 0 | -51.3 / -54.0 / -57.1 ps, 700 / 925 / 1,496 endpoints; no hold repair after the tree's. Pass 6: -17.7 ps at FF after extraction, +5.0 ps after the ECO's 22 hold buffers, before its reroute (stopped) | pass 4, pass 6 | open |
| slew and capacitance | Liberty's limits | 203 pins over 320 ps at SS, one output over its capacitance limit | pass 4 | open |
| RTL against the final netlist (`rtl`) | every output and register | `rf_wr_mask[0]` and 945 registers differ, through 53 flops without reset that synthesis merged, tied to a constant or copied; with `-keepdc` and `-nordff` the synthesised netlist passes, 12,033 of 12,033 registers (run record 12) | pass 4 | open |
| structure | listed exceptions only | 37 unread inputs, listed with reasons; the 3 constant outputs of pass 4 are flops after the synthesis change, and their entries are removed | pass 4 | open |
| equivalence, gate simulation, crossings, placement, macros, grid, power, IR drop, DRC, routing, parasitics, mutants, coverage, bench | the specification's | passed | pass 4 | met |
| LVS, clocks, SDC, constrained endpoints, exceptions | the specification's | no result: the run was stopped at the landing after 70 minutes, its timing audits still running | pass 4 | open |
| `stride_load_cycles` | at most 64 | 64 | CI | met |
| `request_latency` | at most 7 cycles | 6 | CI | met |
| `return_latency` | at most 7 cycles | 6 (6 with three waiters, R10) | CI | met |
| store rate at the review's strides | four elements a cycle | 4.00 at all five | CI | met |
| placed cells | about 50,000 | 86,967 instances at global route (2,199 hold cells), 68,148 synthesised | pass 6 | open |
| `MERGE_DEPTH` | 8 to 24, nearest 50,000 cells | 8 | `runs/01_merge_depth.rst` | set |
| utilisation after the tree and hold repair | 53% within a point | 52.00% on the global-route database, after the last hold repair (`make check-clock-tree`) | pass 6 | met |
| clock skew and insertion delay | measured | `clk` 80.9 ps skew, 343.1 to 424.0 ps at SS, 66.1 ps at FF; `reg_clk` 3.6 ps, 406.0 to 409.6 ps at SS | pass 6 | measured |
| global-route overflow | none | 0, 30.56% usage, 1,041 mm | pass 6 | met |
| detailed routing | no violation | 0 after iteration 5, 882.1 mm, 2 hours 7 minutes | pass 6 | met |
| RC correlation | 90% of nets over 20 um within 12% | 30% (M3) to 48% (M5); capacitance is the spread | pass 4 | open |
| stage margins | no endpoint that meets its margin fails after extraction | 45 of 27,207 fail, worst -20.0 ps | pass 4 | open |
| coverage (lines, branches) | 90% | 99.8%, 99.2% | CI | met |
| mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | CI | met |
| Vt mix | SLVT at most 32% | 1.85% | pass 4 | met |
| four-state reset simulation | no control output unknown | 23 bits known for 600 cycles | pass 4 | met |
| scan shift simulation | every chain | 8 chains of 1,497 to 1,498 flops flushed and captured on the routed database, in the order after the tree | pass 4 | met |
| hand-off views | all | not written in pass 4 | | open |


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
the flow from synthesis to a routed database with no routing violation, with its floorplan, macro, pin, grid, scan
stitching and reordering and clock-gate splitting scripts, the floorplan and scan check, and the project's own checks.
In the fourth pass's sign-off run, equivalence, gate simulation, crossings, placement, macros, the grid, power, IR
drop, DRC, routing and parasitics passed.

The utilisation after the tree and hold repair (52.00%) and global routing without overflow are met in the sixth
pass, whose hold repair before global routing now runs with the library's delay cells.

Open, in `signoff/pending`: a `make signoff` that runs unbroken to the views (the fourth pass's ECO was stopped and
its final stage run by hand, the fifth stopped in global routing, the sixth was in its route ECO at the landing),
setup and hold at sign-off (-20.0 and -57.1 ps in the fourth pass, -50.1 and -17.7 ps after the sixth pass's
extraction, before its ECO), slew after extraction, the RTL comparison and the structure check until a pass with the synthesis change of
run record 12 reaches sign-off, LVS and the timing audits (no result yet), RC correlation, stage margins, the cell
count (86,967 against about 50,000) and the locked cell figure, which states twice the requirement. The next step is
a refit of the RC table to the extracted medians, which moves every estimate towards extraction but needs a pass from
synthesis. The setup sizing
in the route ECO and the 20% slew margin have not yet run to extraction. A detailed route of this block takes about 2
hours at 14 threads and up to 35 GB, so only one runs at a time. The CI sequence took about 42 minutes on this machine
beside a flow run, against an aim of 20.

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
