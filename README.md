# Gnateater-TM

Gnateater-TM is the QoS scheduler of a packet microwave modem, placed between the modem's Ethernet switch and
its radio framer. Frames arrive on a 64-bit AXI4-Stream, are stored as 32-byte cells in a 32 KB buffer and
linked into queues of 16 in each of `GROUPS` groups, and leave under express strict priority, deficit round
robin in each group, a token bucket per group, a port shaper driven by the radio's ACM profile, and
IEEE 802.3br frame preemption. It is one flat block in IHP SG13G2 at 100 MHz at the slow corner, with
12 SRAM macros, full scan in 16 chains, an IEEE 1149.1 TAP and a March C- memory BIST.

Five releases exist, and all five are signed off. Release 1.0.1 is revision 1 at 8 groups (128
queues). Release 1.1 is revision 2, in which the five frame drop counters saturate at 0xFFFFFFFF and `ID`
reads 0x474E5402, built from release 1.0.1 as a functional ECO on its final database. Releases 1.0.2 and
1.1.1 are releases 1.0.1 and 1.1 with the register port mend, and release 2.0 is revision 2 with the mend
at 16 groups (256 queues) in an outline of its own. The mend gives the register port's acceptance a `done`
synchronizer that the core reset does not clear, and constraints in which shift and capture time `reg_clk`
and `clk` from the tester's one clock, with `scan_en` free in shift (doc/plan.rst, Crossing into the core
clock, and runs/register_port_mend.rst). Releases 1.0.2, 1.1.1 and 2.0 are each laid out anew as a design
of its own, and signed off (so_v102_d, so_v111_e and so_g16_k; see With the register port mend).
doc/interface.rst gives the revisions and where the 16-group design differs.

![Final placement](runs/final.png)

The picture shows the final database of release 1.0 (`final_9`), whose macros, pins and trunk the other
8-group releases keep: the bank block in the north in facing pairs on two west-to-east channels, the control
RAMs in the south with the head and tail RAMs stacked, an orange bar on each macro's pin edge, the placed
cells in green without fill, and the clock trunk and its taps in red (`make picture-final`). Release 1.1's
and release 2.0's pictures are under Status.

## Targets and results

Release 1.0.1 is release 1.0 rebuilt from the clock tree stage on, after release 1.0 was found 10 ps over
the skew limit. Release 1.1 is built from 1.0.1 by the ECO. Each figure names its run: the final
databases are final_10 (release 1.0.1) and eco1_n (release 1.1); the sign-off runs are record_101 and
release_1_0_1 (`signoff run --release`, commit 9636dec) for release 1.0.1, and release_1_1 (`signoff run
--release`, commit b4bb34e) for release 1.1. The clean rebuild of both, one uninterrupted `make signoff`
at commit e94e8ff (clean_12), gave the same figures and is recorded in runs/eco_1_1.rst.

| target | limit | release 1.0.1 (final_10) | release 1.1 (eco1_n) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 passed (record_101); `--release`: PASS, 31 passed (release_1_0_1) | `--release`: PASS, 32 passed (release_1_1) |
| setup, all four modes, slow corner, extracted | >= 0 ns | +0.398 ns (release_1_0_1) | +0.219 ns (release_1_1) |
| hold, all four modes, fast corner, extracted | >= 0 ns | +0.042 ns (release_1_0_1) | +0.047 ns (release_1_1) |
| slew, capacitance, fanout | Liberty limits | 37 of 37 items passed (release_1_0_1) | 37 of 37 items passed (release_1_1) |
| core clock insertion delay (own script, every sink) | <= 3.0 ns | 2.496 ns slow, 1.205 ns fast (clocks_final_10) | 2.503 ns slow, 1.208 ns fast (eco1_n) |
| core clock skew (own script, every sink at its active edge) | <= 0.6 ns | 0.407 ns slow, 0.301 ns fast (clocks_final_10); release 1.0 had 0.610 ns | 0.413 ns slow, 0.304 ns fast (eco1_n) |
| static IR drop at the heavier power | <= 1.6% | 0.71% VSS, 0.67% VDD at 135.45 mW (record_101) | 0.706% at 135.48 mW (release_1_1) |
| heavier power case (own script) | BIST or traffic | BIST, 136.77 mW against 95.68 mW of traffic (final_10) | BIST, 136.80 mW against 95.71 mW (eco1_n) |
| scan hop and balance | <= 250 um except into a lockup, within 2 flops | 225.9 um; 16 chains of 487 or 488 flops, 159 lockup latches (final_10) | the same chains, check-scan PASS (eco1_n) |
| scan flush and four-state reset (own scripts) | pass | SCAN SHIFT PASS, XCHECK PASS (final_10) | SCAN SHIFT PASS, XCHECK PASS with ID 0x474E5402 (eco1_n) |
| BIST and every bench run on the routed netlist | pass | gatesim 24 of 24 (record_101) | gatesim 24 of 24 (release_1_1) |
| drop counters saturate (own saturation bench) | revision 2 | not in revision 1 | SATURATION PASS on the RTL, the resynthesized and the final netlist (eco1_n) |
| DRC, LVS, routing, antennas | no marker, match | passed (record_101) | passed (release_1_1) |
| equivalence and RTL comparison | pass | passed (record_101) | passed (release_1_1) |
| ECO size: cells moved, added, removed, resized; nets rerouted | 0; at most 1,248; 510; -; at most 4,346 | | 0; 1,235; 510; 0; 2,334 (release_1_1) |
| enqueue and dequeue rate, cut-through latency, BIST cycles | >= 6.4 Gb/s; <= 16 cycles; < 50,000 | 6.400 and 6.402 Gb/s; 14 cycles; 20,511 (record_101) | 6.400 and 6.402 Gb/s; 14 cycles; 20,511 (release_1_1) |
| coverage, mutants, faults | 90%; 85% and 70% | passed (record_101) | passed, faults 4 of 4 (release_1_1) |
| outline 3:2 at 52% with macros | 52% | 2,778.24 x 1,852.20 um core | same outline (frozen) |
| cells | see Size | 41,025 after synthesis; 61,782 placed and routed before fill | 41,124 after synthesis of revision 2; 62,514 placed (release_1_1) |

### With the register port mend

Releases 1.0.2, 1.1.1 and 2.0 are each laid out from synthesis as a design of their own, with release
2.0's detailed route, ECO and reconnect stages (flow/g16_droute.tcl, flow/g16_eco.tcl,
flow/g16_reconnect.tcl; runs/register_port_mend.rst). The final databases are v102_d (release 1.0.2)
and v111_d (release 1.1.1), each built from an empty build folder at commit 50d282e; v111_d is byte for
byte v111_c. Release 2.0's is g16_j, built from synthesis at 50d282e and routed again from its global
route after the kernel's out-of-memory killer ended the first detailed route (g16_i). Their sign-off
runs are so_v102_d, so_v111_e and so_g16_k (`signoff run signoff/gnateater_NAME.toml --record`, at
commits e2b18c9 and 62fd1c0, whose flow and design files are those of 50d282e; 62fd1c0 has no
signoff/pending). The release runs rel_v102, rel_v111 and rel_g16 (`signoff run
signoff/gnateater_NAME.toml --release`, at 62fd1c0 and 6993905) judged the same databases, and
compared their figures with runs/signoff.csv.

| target | limit | release 1.0.2 (v102_d) | release 1.1.1 (v111_d) | release 2.0 (g16_j) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 passed (so_v102_d); `--release`: PASS, 31 passed (rel_v102) | PASS, 30 passed (so_v111_e); `--release`: PASS, 31 passed (rel_v111) | PASS, 30 passed (so_g16_k); `--release`: PASS, 31 passed (rel_g16) |
| setup, all four modes, slow corner, extracted | >= 0 ns | +0.153 ns (so_v102_d) | +0.158 ns (so_v111_e) | +0.340 ns (so_g16_k) |
| hold, all four modes, fast corner, extracted | >= 0 ns | +0.062 ns (so_v102_d) | +0.049 ns (so_v111_e) | +0.058 ns (so_g16_k) |
| slew, capacitance, fanout | Liberty limits | 37 of 37 items passed (so_v102_d) | 37 of 37 items passed (so_v111_e) | 37 of 37 items passed (so_g16_k) |
| clocks, clock-pin slew at typical | <= 150 ps | 44 of 44 items passed (so_v102_d) | 44 of 44 items passed (so_v111_e) | 44 of 44 items passed (so_g16_k) |
| core clock insertion delay (own script, every sink) | <= 3.0 ns | 2.591 ns slow, 1.217 ns fast (v102_d) | 2.367 ns slow, 1.109 ns fast (v111_d) | 2.519 ns slow, 1.139 ns fast (g16_j) |
| core clock skew (own script) | <= 0.6 ns | 0.498 ns slow, 0.316 ns fast (v102_d) | 0.372 ns slow, 0.241 ns fast (v111_d) | 0.349 ns slow, 0.174 ns fast (g16_j) |
| static IR drop at the heavier power | <= 1.6% | 2 of 2 items passed at 136.05 mW (so_v102_d) | 2 of 2 items passed at 134.93 mW (so_v111_e) | 2 of 2 items passed at 143.47 mW (so_g16_k) |
| heavier power case (own script) | BIST or traffic | BIST, 137.39 mW against 96.41 mW of traffic (v102_d) | BIST, 136.23 mW against 95.39 mW of traffic (v111_d) | BIST, 144.91 mW against 103.99 mW of traffic (g16_j) |
| scan hop and balance | <= 250 um except into a lockup, within 2 flops | 234.7 um; 16 chains of 488 or 489 flops, 124 lockup latches, check-scan PASS (v102_d) | 225.5 um; 16 chains of 488 or 489 flops, 95 lockup latches, check-scan PASS (v111_d) | 207.8 um; 16 chains of 543 flops, 101 lockup latches, check-scan PASS (g16_j) |
| scan flush and four-state reset (own scripts) | pass | SCAN SHIFT PASS (553 shifts), XCHECK PASS with ID 0x474E5401 (v102_d) | SCAN SHIFT PASS (553 shifts), XCHECK PASS with ID 0x474E5402 (v111_d) | SCAN SHIFT PASS (607 shifts), XCHECK PASS with ID 0x474E5402 (g16_j) |
| register port reset crossing (own bench) | pass, and fail on the released RTL | PASS (tests/run.sh at 50d282e and 6993905) | PASS (tests/run.sh at 50d282e and 6993905) | PASS (tests/run.sh at 50d282e and 6993905) |
| drop counters saturate (own saturation bench) | revision 2 | not in revision 1 | SATURATION PASS on the synthesized and the final netlist (v111_d) | SATURATION PASS on the synthesized and the final netlist (g16_j) |
| BIST and every bench run on the routed netlist | pass | gatesim 24 of 24 (so_v102_d) | gatesim 24 of 24 (so_v111_e) | gatesim 24 of 24 (so_g16_k) |
| DRC, LVS, routing, antennas | no marker, match | DRC 3 of 3, LVS 12 of 12, routing 6 of 6, antenna passed (so_v102_d) | DRC 3 of 3, LVS 12 of 12, routing 6 of 6, antenna passed (so_v111_e) | DRC 3 of 3, LVS 12 of 12, routing 6 of 6, antenna passed (so_g16_k) |
| equivalence and RTL comparison | pass | passed (so_v102_d) | passed (so_v111_e) | passed (so_g16_k) |
| enqueue and dequeue rate, cut-through latency, BIST cycles | >= 6.4 Gb/s; <= 16 cycles; < 50,000 | 6.400 and 6.402 Gb/s; 14 cycles; 20,511 (so_v102_d) | 6.400 and 6.402 Gb/s; 14 cycles; 20,511 (so_v111_e) | 6.400 and 6.402 Gb/s; 14 cycles; 20,511 (so_g16_k) |
| coverage, mutants, faults | 90%; 85% and 70% | passed, faults 2 of 2 (so_v102_d) | passed, faults 4 of 4 (so_v111_e) | passed, faults 4 of 4 (so_g16_k) |
| cells | see Size | 41,044 after synthesis; 62,071 placed and routed before fill, and 8 diodes of the reconnect stage (v102_d) | 40,973 after synthesis; 61,565 placed and routed before fill (v111_d) | 47,986 after synthesis; 71,974 placed and routed before fill (g16_j) |

All three sign-off runs report that density was not checked in their DRC. Release 2.0's ECO at ed60e1a
had met setup and hold in sign-off's timing on g16_h (so_g16_h_timing), but that database was lost
before its full run ended, and the rebuild's first full run so_g16_j ended with its session after 26
checks had passed and none had failed. so_g16_k, the full run on g16_j at commit 62fd1c0 (-j 14,
1 h 59 min, its DRC the last check to end, at 6,855 s), ended in `SIGNOFF PASS gnateater_g16: 30
passed; not applicable: frozen, rebuilt, levels, record`.

## Status

- Release 1.0.1 is signed off (record_101, release_1_0_1 at commit 9636dec), and every own script passes
  on final_10.
- Release 1.1 is signed off: release_1_1, `signoff run signoff/gnateater_eco1.toml --release` on eco1_n at
  commit b4bb34e, ended in `SIGNOFF PASS gnateater_eco1: 32 passed; not applicable: rebuilt, levels`, and
  every own script passes on eco1_n's netlist. The ECO (flow/eco_cones.py, flow/eco1.tcl) proves each
  point where a new cone meets the released design before it uses it, keeps every released cell in
  place, and repairs the new nets on the global route's guides and on extracted wires
  (runs/eco_1_1.rst).
- Release 1.0 (final_9) was signed off by sign-off's bars but is 10 ps over the specification's skew limit
  by the measure that the clock script now takes (runs/clock_skew_measure.rst). It is replaced by 1.0.1.
- Clean rebuild (run clean_12, runs/eco_1_1.rst): one uninterrupted `make signoff` from a fresh clone of
  commit e94e8ff and an empty build folder, 3 h 12 min at 8 threads, ended in `SIGNOFF PASS gnateater:
  31 passed` and `SIGNOFF PASS gnateater_eco1: 32 passed`. It rebuilt release 1.0.1's final database
  and release 1.1's byte for byte (final_10, eco1_n; the GDS files differ only in date stamps), and
  every own script passed on both final netlists.
- Open: the router's incremental routes in the released ECO's repair write files with unreadable names
  into the checkout's root, and the global-route checkpoint is not always byte for byte the same between
  rebuilds, though every later database is (runs/eco_1_1.rst). The first is a fault of the installed
  router, shown outside the ECO (runs/incremental_route_report.rst), which the derivative's scripts avoid;
  the released scripts stay as they are. The second was not traced.
- The register port mend (runs/register_port_mend.rst). Acceptance now reads a `done` synchronizer that
  the core reset does not clear. tests/reset_crossing fails on the released RTL, where the load enable of
  the held fields moved at 717 ns between `reg_clk` edges, and passes on the three mended sources. Shift
  and capture time `reg_clk` and `clk` from one tester clock (constraints/tester_clock), and the flow
  repaired hold on the 50 endpoints between them (+0.050 ns fast and +0.360 ns slow on g16_f, +0.051 ns
  and +0.360 ns on g16_j, in capture and shift, `make timing-report` on the final database). `scan_en` is
  free in shift, where it reached its farthest scan enable pin 4.27 ns after the port on g16_f and
  4.28 ns on g16_j. Releases 1.0.1 and 1.1 keep their RTL and constraints/ and still carry the three
  faults.
- Releases 1.0.2, 1.1.1 and 2.0 are signed off: so_v102_d on v102_d ended in `SIGNOFF PASS
  gnateater_v102: 30 passed` (+0.153 ns setup, +0.062 ns hold), so_v111_e on v111_d in `SIGNOFF PASS
  gnateater_v111: 30 passed` (+0.158 ns, +0.049 ns), and so_g16_k on g16_j in `SIGNOFF PASS
  gnateater_g16: 30 passed` (+0.340 ns, +0.058 ns), each with frozen, rebuilt, levels and record not
  applicable. The `--release` runs on the same databases, rel_v102, rel_v111 and rel_g16, each ended
  in `SIGNOFF PASS ...: 31 passed; not applicable: frozen, rebuilt, levels`, record being the 31st.
  Every own script passed on g16_j (`make g16-own`: clock report, check-scan, scan shift, four-state
  check, power, saturation bench on both netlists), as on v102_d and v111_d.
- The ECO stage of the three designs (flow/g16_eco.tcl, ed60e1a) legalizes only new and resized cells, repairs setup by
  resizing alone, resizes or buffers every slow stage on the extracted wires, keeps the wires of the
  tree's nets, and gives the TAP's falling-edge clock an `sg13g2_inv_4`. The reconnect stage
  (flow/g16_reconnect.tcl) restores the tree nets that the ECO leaves open, names nets in the database's
  own form, and repairs antennas until none is over the ratio, for at most five passes: v102_d needed
  four, since each pass's route moves wires of nets that it does not repair. Release 2.0's earlier runs
  are in runs/g16_flow.rst. No `make signoff` from a clean checkout has been made with these designs
  in it: v102_d and v111_d were each built from an empty build folder at 50d282e, and g16_j from
  synthesis at 50d282e with its detailed route started again from its global route.
- `bash tests/run.sh` passed at commit 6993905: 26 passed, 0 failed (run tests_k, 31 minutes on 7 cores).
- CI (`.ci/run`) passed on a fresh clone of commit 9b0157e with an empty HOME and build folder: 19 steps,
  1,186 s, beside the derivative's detailed route on 8 threads (run ci_13). Beside the released steps it
  runs the derivative's lock, design and bench, its saturation bench and its coverage. The derivative's
  mutants, faults and placement run only in `make signoff`. The clone had no locked limits beside it,
  so its lock check was not applicable there.

![ECO placement](runs/eco_1_1.png)

Release 1.1's final database (eco1_n, `make eco1-picture`), with the 1,242 cells that the ECO added in
magenta, enlarged: the drop counters' cones in the south-west corner, and the buffers that carry the
register port's address decode to them along the control RAMs.

![Release 2.0 placement](runs/g16_final.png)

Release 2.0's final database (g16_j, `make g16-picture`) in the colours of the first picture: the same
macros in an outline 2% longer on each side, with the scheduler's added groups in the band between the
control row and the bank block.

## Size

The locked cell limit of 62,000 is a ceiling at twice the requirements' estimate of 31,000 cells, and
sign-off's size check passes against it. That estimate was made for the planned 16 groups. Revision 2
synthesized at 16 groups gives 47,863 cells besides the 12 macros (g16_a), 1.54 times the estimate. The
plan's table of cells by unit (doc/plan.rst, section on the number of groups, `make units`) shows where
they go. The egress takes 18,031 cells, 3,072 of them the flops of its two channel FIFOs, and the
scheduler 13,376. The TAP, the BIST and the lockup latches take 2,546 together. At 8 groups, synthesis
gives 41,025 cells for release 1.0 (signoff_h) and 41,124 for release 1.1 (so_eco1_rec). The eight further
groups therefore cost 6,739 cells, most of them in the scheduler.

## Running

The test command is

    make test

It runs `signoff run signoff/gnateater.toml --only lock,design,bench`, the mutants and coverage checks, the
same three on revision 2 (`signoff/gnateater_eco1.toml`, on the patched copy that `make eco-src` makes),
the saturation bench on revision 2's RTL and on the released RTL, where it must fail, the flow through
placement (`make place`), `signoff run --early` on the placed database, and the floorplan and scan checks
with their damaged-input tests (tests/run.sh). For release 2.0 it runs lock, design and bench, the
saturation bench and coverage on the derivative's sources, and for releases 1.0.2 and 1.1.1 lock, design
and bench. The register port's reset-crossing bench runs on the three mended sources and on the released
RTL, where it must fail. `.ci/run` installs what the tests need and then calls
`make test`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, macros, pins, power grid, scan flops, placement and scan stitching, one checkpoint a stage under `build/gnateater/` |
| `make gds` | clock tree, global route, detailed route with antenna repair, the timing ECO on extracted wires (`make eco`), the reconnect stage (`make reconnect`), fill, final netlist and GDS |
| `make views` | GDS, netlist, abstract LEF, SPEF and Liberty at each corner, and the SDC of each mode, in `build/gnateater/views/` |
| `make signoff` | everything above, the own scripts and `signoff run signoff/gnateater.toml` for release 1.0.1, `make eco1-signoff` for release 1.1 once the released final database stands, and `make g16-signoff`, `make v102-signoff` and `make v111-signoff` for releases 2.0, 1.0.2 and 1.1.1, two designs at a time |
| `make eco-src`, `make eco-synth` | revision 2's sources (rtl/, tb/ and model/ with the patches in eco/) and their synthesis by the released script, in `build/gnateater_eco1/` |
| `make eco1` | the revision 2 ECO on release 1.0's final database (flow/eco_cones.py, flow/eco1.tcl) |
| `make eco1-signoff` | the views, own scripts and saturation bench on the ECO's database, and `signoff run signoff/gnateater_eco1.toml` |
| `make eco-saturation`, `make eco-saturation-netlist` | the saturation bench on revision 2's RTL or on a netlist (`ECO_NETLIST=`) |
| `make eco1-picture` | the ECO's placement with its new cells marked |
| `make eco1-except`, `make eco1-bounds` | write the ECO's removed cells to signoff/gnateater_eco1.removed.toml, and derive its size bounds from the cones |
| `make check`, `make check-scan` | the floorplan and scan targets held against the placed database (`SCAN_STAGE=final` for the final one) |
| `make scan-shift`, `make xcheck` | scan flush through every chain, four-state simulation after reset |
| `make clock-report`, `make timing-report` | insertion delay and skew over every clock sink, and each mode's slack at both corners, with the paths between `reg_clk` and `clk` and from `scan_en` in shift and capture |
| `make power` | traffic power beside BIST power on the final netlist |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make correlate` | fits the wire estimates' layer and via values to a sign-off run's extraction (flow/layer_rc.tcl) |
| `make path-excerpts` | the worst extracted setup and hold path of each mode, whole with its clock paths, from a sign-off run's reports (`PATHS_RUN=`, `PATHS_NAME=`) |
| `make pin-map` | the pin and supply tap tables of the integration notes (doc/pin_map.rst, or `PIN_MAP_OUT=`) |
| `make g16-src`, `make g16-synth`, `make g16-place`, `make g16-gds` | release 2.0's sources (revision 2 and g16/*.patch), and its flow in `build/gnateater_g16/` with the derivative's own macro, global route and ECO scripts |
| `make g16-views`, `make g16-signoff` | release 2.0's hand-off views, and its own scripts, saturation bench and `signoff run signoff/gnateater_g16.toml` |
| `make v102-gds`, `make v111-gds` | releases 1.0.2 and 1.1.1 (the released sources with eco/csr_accept.patch) through the flow in `build/gnateater_v102/` and `build/gnateater_v111/` |
| `make v102-signoff`, `make v111-signoff`, `make v111-saturation` | their views, own scripts and `signoff run`, and the saturation bench on release 1.1.1's netlists |
| `tests/reset_crossing/run.sh SOURCE WORK` | the register port's core reset between `reg_clk` edges with a late synchronizer (`bad.sh` on the released RTL must fail) |
| `make units`, `make units-bad` | cells by unit at 8 and 16 groups, and the count stopping on a cell of no unit |
| `make picture-final` | the picture of the final placement: macros with their pin edges, cells and the clock trunk |

A stage is redone when the content of its inputs changes. `build/` should be a link to a folder outside the
checkout.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
needs Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, rumur (Debian) and the IHP SG13G2
kit in `$PDK_ROOT`.

The installed OpenROAD's global router keeps the `-congestion_report_file` name as a pointer and writes the
report at the next route's start. A name built in the call has been freed by then, so the report is
written under whatever that memory holds, often in the working folder (runs/incremental_route_report.rst).
The workaround is to keep the name in a variable that lives for the whole session, as
flow/route_report_names.tcl does for the derivative's routing stages.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports and registers, for both revisions and the 16-group derivative
- doc/design_review.rst: review findings and the tests that cover them
- doc/model.rst: the Murphi models
- doc/test.rst: scan chains, TAP instructions and BIST
- doc/integration.rst: pins, supply taps, clock entry, port budgets, resets and test modes for the chip team
- runs/: run records and the runs table (runs/runs.csv); runs/eco_1_1.rst records the ECO,
  runs/g16_flow.rst and runs/g16_bench.rst the derivative, and runs/register_port_mend.rst the mend and
  the layouts of releases 1.0.2, 1.1.1 and 2.0
