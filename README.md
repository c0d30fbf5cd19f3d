# lokrum-dlc

lokrum_dlc is the baseband-side DigRF v4 link controller of a private-LTE
terminal baseband. It packs IQ samples from the DSP's 64-bit AXI4-Stream into
DigRF data frames on one 32-bit RMMI TX lane, interleaved with register-write
and read-request control frames and timed trigger words, and unpacks the
frames of two RMMI RX lanes onto a 128-bit AXI4-Stream. Registers sit on
AHB-Lite. Five dual-clock FIFOs on six SRAM macros carry every crossing. The
block is one flat layout on sky130hd, closed at a 75 MHz core clock at ss,
1.60 V, 100 C in the modes g2, g1 and shift.

![Routed layout](runs/routed_layout.png)

The routed layout of `runs/backend_routed.rst`, signal wires on met1 (blue),
met2 (red), met3 (green) and met4 (orange), with the six SRAM macros in two
rows. The carrier assemblers and the register side fill the eastern column.
`runs/placed_layout.png` shows the placement of the committed flow's run,
cells coloured by unit.

## Status

The first full pass has taken the frozen RTL (commit 15e9afc, NUM_CARRIERS
= 4) through scan stitching, clock trees, global and detailed routing, a
timing ECO and GDS, and `signoff` has run on that one layout in g2, g1 and
shift. The design is **not signed off**: the misses are listed under
*Sign-off* and in `signoff/pending`. The block is flat, so its sign-off
timing is the flat timing of this one layout.

The layout figures come from the run recorded in `runs/backend_routed.rst`.
It was made by the flow of commit 446e1f2 except for one step:
`flow/place.tcl` then moved the SRAM capture registers to their pins after
global placement, where the committed flow fixes them there before it. The
committed flow's own run reached global routing with every clock met and no
overflow (row `grt-readregs-firm` of `runs/runs.csv`); its detailed routing
was stopped for time. The bench, coverage and mutant figures come from the
sign-off run of the same layout at commit b8881fb.

| Item | State |
|---|---|
| Specification, interface, review table | done (`doc/`) |
| Protocol models (read protocol, TX lane) | done, `make model` |
| RTL, every unit and macro at full size | frozen at 15e9afc |
| Testbench, ten runs, reference model | passing, with coverage and mutants in CI |
| Constraints for g2, g1 and shift | done |
| Flow through placement, checked in CI | done |
| Scan stitching, clock trees, routing, ECO, GDS | done once, `make gds` (outside CI) |
| Sign-off of the layout, every group and mode | run, with misses (see *Sign-off*) |
| Own checks: scan shift, four-state reset, rate switch, clocks, outline | written, each with its fault cases |
| Hand-off views | `make handoff` |

## Sign-off

`signoff run signoff/lokrum_dlc.toml` ran every group on the routed layout
in g2, g1 and shift, at ss, tt and ff with extracted parasitics (log excerpt
in `runs/signoff_first_pass.txt`, figures in `runs/signoff.csv`). Its
verdict is SIGNOFF FAIL: 24 checks passed, and crossings, drc, slack, clocks
and electrical failed. The crossings check failed in that run on the scan
outputs, which the functional modes time against clk_core; it passed (14 of
14) in a run of its own once the configuration listed them. Every other
miss has a row in `signoff/pending`, so the next full run should end
SIGNOFF OPEN, which it has not yet been seen to do.

| Check | Result | Misses and cause |
|---|---|---|
| lock, design, size, structure, equiv, rtl, gatesim | pass | |
| bench, coverage, mutants | pass | one mutant survives (see below) |
| crossings | pass in its own run | |
| placement, macros, grid, routing, antenna | pass | |
| power, ir | pass | 82.2 mW on the workload, drop within 3% |
| corners, parasitics, sdc, constrained, exceptions | pass | |
| drc | 3 of 4 | one npc.2 spacing error where an o21ai_0 abuts an and2_0 in the read scoreboard |
| lvs | pass (11 of 11) | |
| slack | 74 of 78 | setup -0.764 ns in g2 and g1 at ss on 8 read registers of the RX lane FIFOs (TNS -1.85 ns); ahb_hrdata -0.265 ns |
| electrical | 10 of 28 | slew over 1 ns on 1,601 pins at ss, most of them antenna diodes added after the last repair, worst 3.8 ns on the scan_mode net; the RX lane macros' dout1 pins drive up to 132 fF against 27.6 fF |
| clocks | 28 of 33 | clk_rx port registers 0.525 ns from the mean (0.5 allowed); scan_clk port registers in shift 1.92 ns (1.2 allowed); clock slew 709 ps at three read-register clock pins at tt |

Hold is met in every mode at every corner, shift included (worst 0.042 ns).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| TX payload samples per 1000 payload words | at least 1333 | 1333 | `test=workload` |
| TX non-idle words per 1000 clk_link cycles | 1000 | 1000 | `test=workload` |
| RX samples per 1000 clk_rx cycles, both lanes busy | at least 2666 | 2754 (2666 saturated) | `test=workload`, `test=rx_saturate` |
| Trigger latency, spaced triggers | at most 5 cycles | 3 | `test=workload` |
| Line and branch coverage | 90% | 99.4% and 98.1% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Synthesized cells | about 36,000 (ceiling 72,000) | 42,033 | sign-off size |
| Setup slack at ss, routed | 0 | -0.764 ns (RX lane FIFO reads), -0.265 ns (ahb_hrdata) | sign-off slack |
| Hold slack, routed, every mode and corner | 0 | met | sign-off slack |
| Clock insertion delay, clk_core and hclk | at most 3.5 ns | 5.24 and 3.92 ns (missed) | `make clock-report` |
| Clock insertion delay, clk_link and clk_rx | at most 4.0 ns | 3.96 and 4.48 ns (clk_rx missed) | `make clock-report` |
| Clock skew | at most 0.6 ns | clk_core 0.95, hclk 0.43, clk_link 0.52, clk_rx 1.18 ns | `make clock-report` |
| Shortest clk_link phase across a rate switch | at least 8.0 ns | 7.58 ns at ss (missed) | `make rate-switch` |
| Starting utilization, counting macros | 46% | 46.0% at floorplan, 51.7% routed | `make outline-report` |
| Die | 2:1 | 2,953.92 x 1,476.96 um, 4.363 mm2 | `make outline-report` |
| Scan chains | eight, balanced | 8 of 1,418 or 1,419 flops, 3 lockup latches, shift passes | `make scan-sim` |
| Control outputs after reset | known | known | `make reset-sim` |
| Sign-off in g2, g1 and shift | SIGNOFF PASS | SIGNOFF FAIL, misses listed | `runs/signoff_first_pass.txt` |

## Building and testing

CI runs `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/lokrum_dlc.toml --only lock,design,bench,coverage,mutants`:
  the locked limits, the design rules, the ten bench runs on the RTL, their
  line and branch coverage, and the mutants;
- `make -f flow/flow.mk ci-flow`: ORFS synthesis, then the project's
  floorplan, scan replacement, power grid and placement stages, a check of
  the placed database (unconstrained endpoints, constraints that match
  nothing, illegal macros, unconnected supplies), `signoff run --early` on
  the placed database, and `scripts/check_floorplan.tcl` with its own test.

`make signoff` rebuilds everything from a clean checkout and runs outside
CI, in about five hours on 8 threads by this run's stage times: the flow to GDS, `signoff run` with
every group in g2, g1 and shift, the hand-off views and the project's own
checks below. It fails if any part fails, and runs every part regardless.

The flow's stage targets are `synth`, `floorplan`, `scan`, `pdn`, `place`,
then `stitch` (scan chains), `cts` (clock trees, with hold repair in shift),
`grt` (global routing, repair and antenna repair), `drt` (detailed routing),
`eco` (delay cells at the hold endpoints that the routed database still
misses, timed on extracted wires one corner and mode at a time), `finish`
(fill) and `gds`. Each stage writes a database under `build/flow/` and runs
again only when the content of its inputs changes. `make picture` and
`make routed-picture` draw the pictures in `runs/`.

### The project's own checks

Each check prints its figures, fails on a miss, and has a test that shows it
failing on a bad input.

| Target | What it checks | Bad-input test |
|---|---|---|
| `make scan-sim` | traces the eight chains in the final netlist and shifts a random pattern through all of them in Icarus | `make test-scan-sim`: swapped, cut and disabled chains |
| `make reset-sim` | four-state simulation in Icarus: no control output is X or Z after reset | `make test-reset-sim`: a reset dropped from flops behind outputs |
| `make rate-switch` | netlist simulation G1 to G2 to G1 with the core running, SDF at ss, tt and ff, shortest clk_link phase at the mux output against 8.0 ns (review finding R6) | `tests/cases/rate_switch/run.sh`: a broken handover |
| `make clock-report` | insertion delay and skew of every domain at ss against 3.5, 4.0 and 0.6 ns, clk_link from the reference clock's pin through the mux | `make test-clock-report`: a tight limit and a slowed leaf buffer |
| `make outline-report` | die, core, areas, utilization and the outline that 46% gives | `make test-outline-report`: a die off 2:1, a missing netlist |

`make handoff` writes the hand-off views to `build/flow/handoff/`: the GDS,
an abstract LEF, Liberty models at ss, tt and ff for each mode (each written
in a session with that one corner loaded), the final netlist, SPEF at each
corner and the SDC of each mode.

Other targets are `make model` (the Murphi models, with rumur from Debian)
and `make lint`.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout and the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lokrum_dlc` |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the read protocol and the TX lane |
| `constraints/` | SDC of each mode |
| `flow/` | ORFS settings and the project's stage scripts |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, sign-off figures and the layout pictures |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |

## Open items and known weaknesses

The design is not signed off. These are open, each with its reason.

- The routed layout's placement moved the SRAM capture registers to their
  pins after global placement, and the placer's buffer chains to their
  earlier places stayed. The RX lane FIFOs' read paths therefore miss setup
  (see *Sign-off*). The committed flow fixes the registers before global
  placement, and its own run met every clock through global routing, but
  its detailed routing was stopped for time, so no sign-off has run on it.
- Sign-off also misses on slew and capacitance (antenna diodes added after
  the last repair, the scan_mode net, the RX lane macros' read nets), clock
  port skew on clk_rx and in shift, clock slew at three read registers, and
  one npc.2 DRC error. Each has a row in `signoff/pending`, and the table
  under *Sign-off* gives the figures.
- The netlist rate-switch simulation fails (review finding R6): the
  shortest G2 low phase of clk_link at the mux output is 7.58 ns at ss,
  7.74 ns at tt and 7.84 ns at ff, against 8.0 ns. The mux2i_2 and the
  clkinv_8 behind it both put their slow edge on clk_link's falling edge.
  No resizing of the two cells reached 8.0 ns in a timing estimate; an
  all-NAND2 path came within 70 ps, so the fix needs a balanced mux cell or
  a duty-cycle margin agreed with the PHY.
- Clock insertion delay misses on clk_core (5.24 ns against 3.5), hclk
  (3.92 against 3.5) and clk_rx (4.48 against 4.0), and skew on clk_core
  (0.95 ns) and clk_rx (1.18 ns) against 0.6 ns (`make clock-report`).
  clk_link meets both. The latest clk_core sinks are the TX FIFO macros'
  write clocks 2 mm from the pin; a trunk of its own to the macro rows is
  the next step.
- `ahb_hrdata` keeps only a few tens of picoseconds of setup slack after
  repair. Registering the head result in the read scoreboard would remove
  most of the path; that is an RTL change, held back by the freeze until a
  sign-off report calls for it.
- 42,033 cells against the planned 36,000: four carriers is the lowest
  count that the accepted range allows with the synthesis settings that meet
  timing.
- The four-state reset simulation does not catch a reset dropped from the
  flop behind m_axis_tvalid, since that flop reloads a known value from
  logic in reset before the check samples it (listed in
  `tests/cases/reset_sim/misses.txt`).
- One mutant survives: a frame-count bit of the RX unpacker that only a
  count of 256 reaches, while a lane FIFO holds at most 20 frames.
- The falling-edge link enables follow a rising-edge flop of their root in
  the chains, so each loads the value of the flop before it and adds no
  shift cycle; ATPG must treat each pair as one.
- The full-netlist rate-switch simulation takes about an hour per corner in
  Icarus's SDF annotation; the cone of the mux output gives the same figures
  in a minute, and the run above used the cone.
- `clock_sinks` in `flow/common.tcl` takes the delay cells (dlygate,
  dlymetal) for sequential cells. It serves only the clock pin placement,
  before any delay cell exists, so it has not mattered yet.
- The specification gives no latency bound for triggers taken around the
  automatic handover after phy_rst_n with CTRL.RATE at 1, or after hresetn at
  G2; the bench checks none there.
- No sign-off mode times scan_en switching between shift and capture; only
  the flow bounds it.
- SRAM timing rests on the kit's typical view only, derated by 10%, so every
  figure that involves a macro is an estimate.
