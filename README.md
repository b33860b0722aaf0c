# vbe: vector bypass engine

The vector bypass engine sits between the load/store unit and the memory port of one core of a vector processor. It
forwards unit and small strides to the core's vector cache and executes large-stride and non-allocating vector
memory instructions itself as 8-byte requests on four memory channels. Load data returns in any order, waits in a
reorder buffer of eight 128x64 banks and is written to the register file eight elements a cycle. Bypassed stores are
checked against a copy of the cache tags in four 256x128 banks, and a hit invalidates the cached line. The block is
one flat level in ASAP7 at 940 ps (1.064 GHz) at the slow corner, with 12 SRAM macros.

<img src="runs/route_pass10.png" width="240" alt="routed design of the tenth pass">

The picture is the routed design of the tenth pass (run record 19), M2 to M7: the reorder banks as two columns in the
south-west, the shadow-tag banks as two stacked pairs in the east.

**Status: SIGNOFF PASS on the route ECO run again at commit 34925df, not yet from an empty build folder, and not
released.** The closing run is the tenth pass, `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` from an empty
build folder at commit d392a17, which took 3 hours 10 minutes (run record 19):

    SIGNOFF FAIL vbe (not signed off): 21 passed; failed: routing, lvs, parasitics, slack, clocks, electrical, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup, hold, design rules, the clock checks and the record were met, and their four groups failed only on pending
rows that had nothing left to cover. Those rows are now removed. Routing, LVS and parasitics failed on two nets that a
pin swap in the route ECO left on the wrong pins. Commit 1776b2d fixes the ECO, and the ECO, final stage and sign-off
were run again from the tenth pass's detailed route at commit 34925df ("pass 10 ECO" below):

    SIGNOFF PASS vbe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No `make signoff` from an empty build folder has the fix yet, and three of the project's own checks fail (RC
correlation, the block's IR-drop share and the views' clock-to-output arcs), so no release run was made. `lock` is not
applicable in a checkout without the specification lock beside it; `signoff lock` in this checkout gives `LOCK PASS`.

## Targets and results

"pass 10" is the tenth pass, `make signoff` from an empty build folder at commit d392a17 (run record 19), from which
`runs/signoff.csv` was recorded. "pass 10 ECO" is the route ECO, final stage and sign-off run again with the fix of
commit 1776b2d on a copy of pass 10's build folder, at commit 34925df (run record 19). "CI" is `bash .ci/run` on a
clean clone with an empty HOME: of commit d392a17 on three cores beside pass 10 ("4 passed, 0 failed", 813 s), and of
commit 75be3f7 alone on the machine ("4 passed, 0 failed", 546 s).

| target | limit | result | run | state |
|---|---|---|---|---|
| setup, func, SS | WNS at least 0 | 9.0 ps; 10.4 ps | pass 10, pass 10 ECO | met |
| hold, func, SS / TT / FF | at least 0 | 12.9 / 13.9 / 4.7 ps; 10.6 / 11.0 / 5.8 ps | pass 10, pass 10 ECO | met |
| hold, shift, SS / TT / FF | at least 0 | 12.9 / 12.7 / 4.7 ps | pass 10 | met |
| slew, capacitance and fanout | Liberty's limits | no violation at any corner | pass 10 | met |
| clock-pin slew at TT | 60 ps | 37.8 ps | pass 10 | met |
| port-register skew of `clk` | 47 ps from the mean | 28.0 / 21.4 / 17.7 ps at SS / TT / FF | pass 10 | met |
| routing, LVS, parasitics | no open net | 2 nets open after a pin swap in the route ECO; none with the fix | pass 10, pass 10 ECO | met with the fix, not yet from an empty build folder |
| equivalence, RTL comparison, structure, gate simulation, crossings, placement, macros, grid, power, IR drop (3%), DRC, corners, exceptions, constrained endpoints, SDC, goals, mutants, coverage, bench | the specification's | passed | pass 10 | met |
| die area (`goals`) | at most 39,460 um2 | 39,457 um2 | pass 10 | met |
| `runs/signoff.csv` (`record`) | a recorded run | written by pass 10 | pass 10 | met |
| `stride_load_cycles`, `request_latency`, `return_latency` | at most 64, 7, 7 | 64, 6, 6 | pass 10 | met |
| store rate at the review's strides | four elements a cycle | 4.00 at all five | pass 10 | met |
| coverage (lines, branches), mutants | 90%; 85% of all, 70% of control | 99.8%, 99.2%; 100%, 100% | pass 10 | met |
| placed cells | about 50,000 planned | 80,824 placed, 68,528 synthesised; above the estimate for the reasons by unit in the Specification, Cell budget | pass 10 | measured |
| utilisation | 53% within a point | 53.09% | pass 10 | met |
| detailed routing | no violation | 0, 888.3 mm, 54 minutes at 12 threads | pass 10 | met |
| route ECO | route under 20 minutes, setup after it within 5 ps of the figure before it | 34.3 minutes and -1.5 ps; 14.8 minutes and -0.1 ps with the fix | pass 10, pass 10 ECO | met with the fix, not yet from an empty build folder |
| RC correlation | 90% of nets over 20 um within 12% | 25.2% (M2) to 60.9% (M5) | pass 10 | open, two attempts of three |
| stage margins | no endpoint that meets its margin fails after extraction | none of 27,890, least 9.0 ps | pass 10 | met |
| block's share of the IR drop | 1% (Specification, Power) | 1.81% (12.6 mV) on VDD | pass 10 | open |
| Liberty views against the database | 10 ps | 1,976 clock-to-output arcs over, worst -76.5 ps at SS (`vc_inv_line[4]`) | pass 10 | open |
| Vt mix | SLVT at most 32% | 1.39% of 80,824 cells | pass 10 | met |
| four-state reset simulation, scan shift simulation | no unknown control output; every chain | passed; 8 chains of 1,504 to 1,505 flops | pass 10 | met |
| CI time | about 20 minutes | 9 minutes 6 seconds alone at 75be3f7; 13 minutes 33 seconds at d392a17 on three cores beside a flow run | CI | met |
| `make signoff` from an empty build folder | one run within 5.5 hours | 3 hours 10 minutes, but not signed off | pass 10 | open (`full_pass`) |

## Closed and open

Closed: the specification (`doc/`), the protocol models, the RTL of every unit at full size, the self-checking bench
with a case for each review finding, mutants and coverage in CI, the technology set-up, constraints for both modes,
the flow from synthesis to GDS and hand-off views, the floorplan and scan check, and the project's own checks, each
with its bad cases. Timing in both modes, design rules, the clock tree and the stage margins are met on a final
database from an empty build folder.

Open, each in `signoff/pending` with its figure and cause: a `make signoff` from an empty build folder with the route
ECO's fix (`full_pass`), RC correlation after two of three attempts (`rc_correlation`), the block's IR-drop share
(`ir_share`), and the Liberty views' clock-to-output arcs (`view_timing`). Release 1.0 waits for all four, since a
release run admits nothing open. On this machine a detailed route takes about 55 minutes at 12 threads and up to 35
GB, so one runs at a time.

## Using it

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, and
Debian's `rumur` for `make model`.

| command | does |
|---|---|
| `make test` | the CI sequence (`tests/run.sh`): lock, design, bench, coverage and mutants; the flow to global placement, with the landing gate in both modes and the floorplan and scan check on a legalised copy; `signoff run --early` on the global placement |
| `make function` | `signoff run signoff/vbe.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow by stage into `build/flow`, each stage redone when its inputs' content changes; `route` starts only if `check-global-route` passes |
| `make views` | the hand-off views and the technology set-up in `build/views` |
| `make signoff` | everything to GDS, the full `signoff run`, the project's own checks, the views and their timing check, with a verdict list in `build/signoff/verdicts.txt` and stage times in `build/flow/stage_times.txt` |
| `make check-reset`, `check-vt-mix`, `check-rc-correlation`, `check-stage-margins`, `check-clock-tree`, `check-global-route`, `check-view-timing`, `check-scan-shift`, `flow-check`, `check-cases` | the project's own checks and their bad cases (`doc/checks.rst`) |
| `make model` | both Murphi models and their fault runs |

`build/` may be a link to a folder outside the checkout. `make` rebuilds every result from committed files.
