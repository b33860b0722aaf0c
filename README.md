# vbe: vector bypass engine

The vector bypass engine sits between the load/store unit and the memory port of one core of a vector processor. It
forwards unit and small strides to the core's vector cache and executes large-stride and non-allocating vector
memory instructions itself as 8-byte requests on four memory channels. Load data returns in any order, waits in a
reorder buffer of eight 128x64 banks and is written to the register file eight elements a cycle. Bypassed stores are
checked against a copy of the cache tags in four 256x128 banks, and a hit invalidates the cached line. The block is
one flat level in ASAP7 at 940 ps (1.064 GHz) at the slow corner, with 12 SRAM macros.

<img src="runs/route_pass11.png" width="240" alt="routed design of the eleventh pass">

The picture is the routed design of the eleventh pass (run record 20), M2 to M7: the reorder banks as two columns in
the south-west, the shadow-tag banks as two stacked pairs in the east.

**Status: SIGNOFF PASS from an empty build folder at commit 325fab1, but not released.** The latest full run is the
twelfth pass, `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` on a clean checkout of commit 325fab1, which took
3 hours 13 minutes (run record 23):

    SIGNOFF PASS vbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`record` is not applicable because the run wrote `runs/signoff.csv`, which came out byte for byte as the eleventh
pass's (commit ca480c8, run record 20): the flow is the same, and the twelfth pass reproduced its layout and figures
with the project's changed checks. Four of the project's own checks fail on it: the cell set, RC correlation, the
block's share of the IR drop, and the Liberty views' clock-to-output arcs. A release run admits nothing open, so none
was made and there is no release tag. The commits after 325fab1 change run records, documents, the pending list and
the wording of one check's log line, not the flow.

## Targets and results

"pass 12" is the twelfth pass, `make signoff` from an empty build folder at commit 325fab1 (run record 23), and
"pass 11" the eleventh, at commit ca480c8 (run record 20), whose figures pass 12 repeated exactly (the same
`runs/signoff.csv`, route iterations, route ECO and own-check figures). "CI" is `bash .ci/run` on a clean clone with
an empty HOME, which gave "4 passed, 0 failed" on commits 325fab1 and c2abe06; the commits after c2abe06 change
documents only.

| target | limit | result | run | state |
|---|---|---|---|---|
| setup, func, SS | WNS at least 0 | 10.4 ps | pass 11 | met |
| hold, func, SS / TT / FF | at least 0 | 10.6 / 11.0 / 5.8 ps | pass 11 | met |
| hold, shift, SS / TT / FF | at least 0 | 9.0 / 11.0 / 5.8 ps | pass 11 | met |
| slew, capacitance and fanout | Liberty's limits | no violation at any corner | pass 11 | met |
| clock-pin slew at TT | 60 ps | 37.8 ps | pass 11 | met |
| port-register skew of `clk` | 47 ps from the mean | 28.7 ps at the worst corner | pass 11 | met |
| routing, LVS, parasitics, DRC | no violation, no open net | none | pass 11 | met |
| lock, equivalence, RTL comparison, structure, gate simulation, crossings, placement, macros, grid, power, IR drop (3%), corners, exceptions, constrained endpoints, SDC, goals, mutants, coverage, bench | the specification's | passed | pass 11 | met |
| die area (`goals`) | at most 39,460 um2 | 39,457 um2 | pass 11 | met |
| `runs/signoff.csv` (`record`) | a recorded run | written by pass 11 | pass 11 | met |
| `stride_load_cycles`, `request_latency`, `return_latency` | at most 64, 7, 7 | 64, 6, 6 | pass 11 | met |
| store rate at the review's strides | four elements a cycle | 4.00 at all five | pass 11 | met |
| coverage (lines, branches), mutants | 90%; 85% of all, 70% of control | 99.8%, 99.2%; 100%, 100% | pass 11 | met |
| placed cells | about 50,000 planned | 80,824 placed, 68,528 synthesised; above the estimate for the reasons by unit in the Specification, Cell budget | pass 11 | measured |
| utilisation | 53% within a point | 53.09% | pass 11 | met |
| detailed routing | no violation | 0, 888.0 mm, 68 minutes at 12 threads beside scratch runs | pass 11 | met |
| route ECO | route under 20 minutes, setup after it within 5 ps of the figure before it | 15.8 minutes, 10.4 ps after against 10.5 ps before | pass 11 | met |
| RC correlation | 90% of nets over 20 um within 12% | 25.4% (M2) to 60.6% (M5) | pass 11 | missed by three attempts |
| stage margins | no endpoint that meets its margin fails on the detailed route's extraction before the route ECO | none of 27,890, least 8.0 ps before the ECO | pass 12 | met |
| cell set (`make check-cell-set`) | no stage frees a cell that the set-up bars | the hold repairs free the `HB` delay cells: 5,405 `HB4xp67` and 8 `HB1xp67` in the final database | pass 12 | missed by three attempts |
| block's share of the IR drop | 1% (Specification, Power) | 1.81% (12.6 mV) on VDD | pass 11 | open |
| Liberty views against the database | 10 ps | 1,971 clock-to-output arcs over, worst -76.7 ps at SS (`vc_inv_line[4]`) | pass 11 | open |
| Vt mix | SLVT at most 32% | 1.39% of 80,824 cells | pass 11 | met |
| four-state reset simulation, scan shift simulation | no unknown control output; every chain | passed; 8 chains of 1,504 to 1,505 flops | pass 11 | met |
| CI time | about 20 minutes | 9 minutes 24 seconds alone at c2abe06; 12 minutes 49 seconds at 325fab1 beside the twelfth pass and a scratch run | CI | met |
| `make signoff` from an empty build folder | one run within 5.5 hours | 3 hours 13 minutes, SIGNOFF PASS, beside scratch runs | pass 12 | met |

## Closed and open

Closed: the specification (`doc/`), the protocol models, the RTL of every unit at full size, the self-checking bench
with a case for each review finding, mutants and coverage in CI, the technology set-up, constraints for both modes,
the flow from synthesis to GDS and hand-off views, the floorplan and scan check, and the project's own checks, each
with its bad cases. Timing in both modes, design rules, the clock tree, the route ECO and the stage margins are met,
and sign-off passes, on one `make signoff` from an empty build folder.

Open, each in `signoff/pending` with its figure and cause:

- The cell set (`cell_set`). The hold repairs in the clock-tree step and before and at global routing free the LVT
  delay cells `HB1xp67` to `HB4xp67`, which the handed-over `dont_use.txt` bars, and the route ECO's sizing moves a
  few of them to other barred sizes. With buffers alone the hold chains of the 1,024 `mem_rsp_data` bits overflow the
  global route in the south-east corner where those pins enter. Three attempts (buffers alone, a 5 ps hold margin
  before routing, and that margin with more M2 and M3 capacity) each left an overflow after 30 extra iterations
  (run record 22), so hold is closed with the delay cells and `make check-cell-set` fails.

- RC correlation (`rc_correlation`). The per-layer table with assumed track shares (run record 14) and the table refit
  on extraction (run records 16 and 18) leave 25% to 61% of the nets within 12%, since the coupling to neighbours
  differs from net to net. The third attempt spaced one long net in eight at double spacing so that its coupling
  would follow the table, and the global route then left 2,331 gcells over capacity against 7 without the rule (run
  record 21). The target stays missed by three attempts, at its best figure above.
- The block's share of the IR drop (`ir_share`). The worst drop lies at the reorder banks, whose current enters the
  grid through the one or two M5 straps of each net that cross a bank. M5 and M6 straps at 2.7 um in place of 5.4 um
  cut the worst drop of a static analysis by 63%, but took 13% of M6's tracks and left setup at global route at 5.5
  ps against its margin of 12 ps, so that grid was not routed (run record 21).
- The Liberty views' clock-to-output arcs (`view_timing`). The views leave out the wire between an output buffer and
  its pin, and the placer leaves 409 output buffers more than 20 um from their pins. Moved to within 5 um of their
  pins, the buffers remove every negative difference at global route and the west edge passes, but an error of up to
  +17.3 ps that grows with the port load remains on the east edge and has not been traced (run record 21).

On this machine a detailed route takes about 55 minutes at 12 threads and up to 35 GB, so one runs at a time.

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
| `make check-reset`, `check-vt-mix`, `check-cell-set`, `check-rc-correlation`, `check-stage-margins`, `check-clock-tree`, `check-global-route`, `check-view-timing`, `check-scan-shift`, `flow-check`, `check-cases` | the project's own checks and their bad cases (`doc/checks.rst`) |
| `make model` | both Murphi models and their fault runs |

`build/` may be a link to a folder outside the checkout. `make` rebuilds every result from committed files.
