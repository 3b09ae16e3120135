# Gnateater-TM

Gnateater-TM is the QoS scheduler of a packet microwave modem, placed between the modem's Ethernet switch and
its radio framer. Frames arrive on a 64-bit AXI4-Stream, are stored as 32-byte cells in a 32 KB buffer and
linked into 128 queues (`GROUPS` = 8 groups of 16), and leave under express strict priority, deficit round
robin in each group, a token bucket per group, a port shaper driven by the radio's ACM profile, and
IEEE 802.3br frame preemption. It is one flat block in IHP SG13G2 at 100 MHz at the slow corner, with
12 SRAM macros, full scan in 16 chains, an IEEE 1149.1 TAP and a March C- memory BIST.

![Final placement](runs/final.png)

The picture shows the final database of run H (`final_9`): the bank block in the north in facing pairs on
two west-to-east channels, the control RAMs in the south with the head and tail RAMs stacked, an orange
bar on each macro's pin edge, the placed cells in green without fill, and the clock trunk and its taps in
red (`make picture-final`).

## Targets and results

The design is **signed off**. Run H made `make signoff` from a clean checkout and an empty build folder, and
its sign-off run `signoff_h` ended in `SIGNOFF PASS gnateater: 30 passed; not applicable: lock, frozen,
rebuilt, levels`. Its checkout lay where the locked files are not, so the lock was not compared there;
the record run `record_h` and the release run `release_1_0` (`signoff run --release`), from a second
clean checkout on the same build folder, compared it and passed it. The release run ended in `SIGNOFF PASS
gnateater: 31 passed; not applicable: frozen, rebuilt, levels` (runs/release_1_0.rst). The stage scripts are
those of commit f2578c8 and the sign-off configuration that of commit 60da11c (runs/closure_h.rst).
The RTL is frozen at commit 89ba01a (runs/rtl_freeze.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, all four modes, slow corner, extracted | >= 0 ns | +0.317 ns worst (-0.181 ns in signoff_c, +0.149 ns in signoff_f) | signoff_h |
| hold, all four modes, fast corner, extracted | >= 0 ns | +0.053 ns worst | signoff_h |
| global route against extraction, same netlist | within about 0.1 ns | -0.108 ns against -0.150 ns (1.6 ns apart with the platform's layer values) | groute_7, droute_7 (equal to run H's) |
| slew, capacitance, fanout | Liberty limits | passed, 37 of 37 items; no macro pin over its limit | signoff_h |
| core clock insertion delay (own script, every sink, macro pins included) | <= 3.0 ns | 2.741 ns slow, 1.296 ns fast | final_9 |
| core clock skew (own script) | <= 0.6 ns | 0.547 ns slow, 0.343 ns fast | final_9 |
| clock slew and port skew (sign-off) | 150 ps at typical; port skew 0.5 ns | passed; port skew of `clk` 0.185 ns slow | signoff_h, clocks_h |
| static IR drop at the heavier power | <= 1.6% | 0.71% (8.47 mV) on VSS, 0.67% (8.07 mV) on VDD, at 135 mW | signoff_h |
| heavier power case (own script) | BIST or traffic | BIST, 136.81 mW against 95.80 mW of traffic (1.43 times) | `make power` on final_9 |
| scan hop and balance | <= 250 um except into a lockup, within 2 flops | 225.9 um; 16 chains of 487 or 488 flops, 159 lockup latches | `check_scan.tcl` on final_9 |
| scan flush and four-state reset (own scripts) | pass | SCAN SHIFT PASS, XCHECK PASS | final_9 |
| BIST, BIST loop from the TAP and every bench run on the routed netlist | pass | pass (gatesim 24 of 24) | signoff_h |
| DRC and LVS | no marker, match | passed: no DRC marker, LVS matched (SRAMs as the kit's black boxes) | signoff_h |
| routing and parasitics | no short or open, every net extracted | passed | signoff_h |
| antenna | ratio <= 200 | passed | signoff_h |
| RTL comparison and equivalence | pass, no retimed registers | passed, every register paired | signoff_h |
| enqueue and dequeue rate (cells x 256 bits) | >= 6.4 Gb/s | 6.400 and 6.402 Gb/s | signoff_h (bench +test=workload) |
| cut-through latency | <= 16 cycles | 14 cycles | signoff_h (bench +test=latency) |
| March C- BIST on 12 macros | < 50,000 cycles | 20,511 cycles, every memory passes | signoff_h (bench +test=mbist) |
| coverage, mutants, faults | 90%; 85% and 70% | passed | signoff_h |
| outline 3:2 at 52% with macros | 52% | 2,778.24 x 1,852.20 um core, 52.2% placed | place_15 |
| cells | about 31,000 | 41,025 after synthesis at GROUPS=8; 61,655 placed and routed before fill | signoff_h, eco_h |

The locked cell limit of 62,000 does not state the requirements' 31,000. Sign-off's size check passes against
it, and the README keeps the requirements' figure.

## Running

The test command is

    make test

It runs `signoff run signoff/gnateater.toml --only lock,design,bench`, the mutants and coverage checks, the
flow through placement (`make place`), `signoff run --early` on the placed database, and the floorplan and
scan checks with their damaged-input tests (tests/run.sh). `.ci/run` installs what the tests need and then
calls `make test`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, macros, pins, power grid, scan flops, placement and scan stitching, one checkpoint a stage under `build/gnateater/` |
| `make gds` | clock tree, global route, detailed route with antenna repair, the ECO on extracted wires (`make eco`), the reconnect stage that finds open nets in an extraction and mends them (`make reconnect`), fill, final netlist and GDS |
| `make views` | GDS, netlist, abstract LEF, SPEF and Liberty at each corner, and the SDC of each mode, in `build/gnateater/views/` |
| `make signoff` | everything above, the own scripts on the final database, and `signoff run signoff/gnateater.toml` |
| `make check`, `make check-scan` | the floorplan and scan targets held against the placed database (`SCAN_STAGE=final` for the final one) |
| `make scan-shift`, `make xcheck` | scan flush through every chain, four-state simulation after reset |
| `make clock-report`, `make timing-report` | insertion delay and skew over every clock sink, and each mode's slack, at both corners |
| `make power` | traffic power beside BIST power on the final netlist |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make correlate` | fits the wire estimates' layer and via values to a sign-off run's extraction (flow/layer_rc.tcl) |
| `make pin-map` | the pin and supply tap tables of the integration notes (doc/pin_map.rst) |
| `make picture-final` | the picture of the final placement: macros with their pin edges, cells and the clock trunk |

A stage is redone when the content of its inputs changes. `build/` should be a link to a folder outside the
checkout.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
needs Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, rumur (Debian) and the IHP SG13G2
kit in `$PDK_ROOT`.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports and registers
- doc/design_review.rst: review findings and the tests that cover them
- doc/model.rst: the Murphi models
- doc/test.rst: scan chains, TAP instructions and BIST
- doc/integration.rst: pins, supply taps, clock entry, port budgets, resets and test modes for the chip team
- runs/: run records and the runs table (runs/runs.csv)

## Status

- The whole flow runs from RTL to GDS with `make gds`, and `make signoff` adds the hand-off views, the
  own scripts and the sign-off command.
- Run F (runs/closure_f.rst) runs the ECO as a stage of its own on run C's routed database. It
  extracts in a child session, since `extract_parasitics` drops the detailed router's patch
  rectangles from every wire. That loss was the cause of signoff_c's 58,470 minimum-area markers.
- A detailed route of a routed database opened clock trunk and tap nets whose pins it did not change. On
  run C's routed database a route with no net changed left 12 of the 23 nets with the trunk's
  non-default rule open; with those 23 nets' wires destroyed first, the same route left none open and no
  violation. Every detailed route of the ECO and the reconnect stage now does that (flow/reroute.tcl,
  runs/closure_h.rst). The reconnect stage found nothing to restore in run H. Why the router opens the
  rule nets that it reads back was not traced inside the router.
- Run H is `make signoff` from an empty build folder: synthesis to detailed route by `make droute` at
  commit bdb25ca, the rest by `make signoff` at commit f2578c8, whose stage keys up to detailed route are
  equal, so make did not redo those stages. The checkout was moved to commit 60da11c during the ECO; that
  commit changes only the pending list and a record. Its detailed-route database is byte for byte that of
  run C, and its ECO database that of the preview run in runs/closure_h.rst.
- The locked cell limit of 62,000 is twice the 31,000 that the requirements give; sign-off's size check
  passes against it.
