# Bidasoa-ROC

Bidasoa-ROC is the readout controller of a 1,024-column X-ray imaging
detector chip, in IHP SG13G2 at 140 MHz (slow corner, 1.08 V, 125 C). It
lies in an 8:1 strip between the column ADC array and 16 serializers.
Four identical partitions (`roc_partition`, hardened once and placed four
times) each take eight ADC groups, pick the unsaturated conversion of
every pixel, subtract its pedestal, scale low-gain samples and turn the
group-parallel arrival into raster rows in a corner-turn buffer. The top
(`roc_top`) holds five clock hubs, the row sequencer, the framer that
sends one CRC-protected packet per row over 16 lanes, and the master of
the slow-control ring. It is handed to chip integration as one hard
block with the views listed in `doc/integration.rst`.

![roc_top, routed](doc/images/roc_top.png)

The picture is the routed and merged GDS of `roc_top` (5,484.00 x
687.96 um, four partitions with their SRAMs), made by `make images`.

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | `ab77e20` | the block as specified; lanes carry `0x0000` between packets | runs 008 and 009 |
| 1.1 | `d586fe3` | release 1.0's layout with the lane idle word `0xAAAA` put in as an ECO | runs 010 and 011 |

Release 1.1 changes one function: in functional mode and outside reset,
every lane carries `0xAAAA` in each `clk_word` cycle that holds no
header, pixel word or CRC (Interface, section 1.4). Packets, CRC,
timing and ports are unchanged. It is built as a change to the signed-off
layout, the way a hardened block is changed after hand-off: release
1.0's RTL, bench, constraints and flow stay as they are and `make
signoff` still rebuilds it; the RTL and bench changes are patches in
`eco/` that make applies to a copy in `build/`; `flow/roc_top_idle`
replaces one gate in each of the 128 changed lane registers' D input in
the routed database of release 1.0 (149 cells for 128 gates, 4 dead
gates removed, 22 repair buffers, no cell of release 1.0 moved), and
`signoff/roc_top_idle.toml` signs it off with the same limits, a
`[frozen]` table and its own goals (Specification, section 7). The
partitions are release 1.0's.

![roc_top release 1.1, quarter 0's framer slice](doc/images/roc_top_1_1_slice0.png)

The picture shows quarter 0's framer slice of release 1.1 (440 x 100 um
at the bottom of the block), with the patch's cells outlined, made by
`make images-roc_top_idle`.

## Targets and results

Release 1.0 is commit `ab77e20`. From a clean clone, `make signoff`
rebuilt both levels to GDS and gave `SIGNOFF PASS` for `roc_partition`
and then for `roc_top` with every project check passing, and `make
release` then gave `SIGNOFF PASS` for both levels with `--release` and
112 of 112 items of the view check within 20 ps (run 009,
`runs/009_release.rst`). The layouts are byte for byte those of run 008,
whose figures the table gives. "Own" marks a project script; every
other figure is the sign-off command's. Release 1.1's figures follow
the table.

| Target | Limit | Partition | Top | Judged by |
|---|---|---|---|---|
| Setup, slow corner, func | 7.1429 ns period | +0.804 ns | +0.327 ns (flat: +0.309 ns) | sign-off slack; own flat timing |
| Hold, slow and fast, both modes | 50 ps uncertainty | +0.051 ns | +0.069 ns (flat: +0.051 ns) | sign-off slack; own flat timing |
| Scan shift | 25 MHz | +12.00 ns setup | +11.22 ns setup; 16 chains return their pattern | sign-off slack; own scan simulation |
| Throughput | 2.0 samples per `clk_core` cycle | 2.0 | 2.0 | testbench workload |
| Row latency | at most 28 `clk_core` cycles | 20 | 20 | testbench workload |
| Insertion, `clk_core` pin to any sink | 5.1 ns | (timed in the top) | 4.30 ns | own |
| Skew per domain in a partition | 0.6 ns | 0.51 ns | --- | own |
| Skew block-wide, and at crossing registers | 0.8 ns | --- | 0.59 ns, 0.34 ns | own |
| Utilization in partitions | 54.0 +- 0.5% | 53.86% | --- | own |
| Outline | 8:1 within 0.5%, 770,000-790,000 and 3,720,000-3,880,000 um2 | 1331.04 x 582.12 um (774,825 um2) | 5484.00 x 687.96 um (7.971:1, 3,772,773 um2) | sign-off goals; own outline check |
| Channels between partitions | 25 um | --- | 20.16 um | own |
| Static IR drop per rail | 1.5% per level | 0.04% | 0.26% | sign-off ir, at the feed points |
| TopMetal2 spacing (TM2.bR) | 5 um | --- | none closer | own |
| DRC, LVS, antennas | no marker | clean | clean | sign-off drc, lvs, antenna |
| Antennas across the partition edge | ratio 200 (220 may stand) | no marker | no marker | own, stricter copy of the kit's deck |
| Hand-off view against the block | 20 ps | --- | 112 of 112 items agree | own view check |
| Power, workload | --- | 5.04 mW | 25.35 mW (partitions included) | sign-off power |

The sizes below compare the plan's estimate with what was built. The
plan assumed about 15,000 cells a partition and 13,000 at the top, about
73,000 placed cells in all. The RTL that implements the specification
synthesizes to a third of that, so the estimate was corrected (the
outline is solved from the real netlist) and nothing was added to the
design to reach a size.

| Cells | Partition | Top, own logic | Whole block |
|---|---|---|---|
| Planned (estimate) | 15,000 | 13,000 | about 73,000 |
| Synthesized | 5,037 | 5,800 | 25,948 |
| Placed and routed (fill excluded) | 7,719 | 10,384 | 41,260 |

Release 1.1 is commit `d586fe3`; later commits change documents only.
From a clean clone, `make signoff` rebuilt release 1.0 and then the ECO
and gave `SIGNOFF PASS` for `roc_partition`, `roc_top` and
`roc_top_idle` with every project check of both releases passing, in
53 min, and `make release` then gave `SIGNOFF PASS` with `--release`
for all three and 112 of 112 items of each release's view check (run
011, `runs/011_release_1_1.rst`). The figures of release
1.1 beside release 1.0's are given below (run 010, repeated byte for
byte by run 011). Every target of the table above holds for release 1.1
as well.

| Figure | Release 1.0 | Release 1.1 | Limit or goal |
|---|---|---|---|
| Sign-off verdict of the top | PASS (31 checks) | PASS (32 checks) | --- |
| Setup / hold slack, worst mode and corner | +0.327 / +0.069 ns | +0.361 / +0.069 ns | 0 |
| Flat setup / hold with the partitions | +0.309 / +0.051 ns | +0.341 / +0.051 ns | 0 (own) |
| Lane outputs: setup slow, hold fast | 3.649 / 0.140 ns | 3.659 / 0.140 ns | 0 |
| Cells added / removed / resized / moved | --- | 171 / 132 / 2 / 0 | at most 174 / 132 / --- / 0 |
| Nets rerouted | --- | 564 | at most 600 |
| Power, workload | 25.35 mW | 25.36 mW | --- |
| IR drop, VDD | 0.26% | 0.26% | 1.5% |
| Hand-off view against the block | 112 of 112 | 112 of 112 | 20 ps (own) |

## Status

What is closed, with the run that closed it:

- Specification, interface and review table (`doc/`), reference model,
  RTL of both levels at `LANES` = 4 (frozen at `06b0d1f`), self-checking
  testbench (11 runs), coverage and mutants at the release bars.
- Constraints by level and mode, scan (4 chains a partition, 16 at the
  block), clock trees as the specification designs them, routing, an
  ECO stage at both levels and GDS (runs 003 to 008).
- Outline at 54% and 8:1 (run 007), whole sign-off of both levels and
  every project check, each of which is seen to fail on a bad input
  through the sign-off command's fault runs (run 008).
- Hand-off views of both levels (`make views`), the view check and
  release 1.0 (run 009).
- Release 1.1, the lane idle word as an ECO on release 1.0's layout:
  patches in `eco/`, the gate patch and ECO stages in
  `flow/roc_top_idle`, its own sign-off configuration with `[frozen]`
  and goals, its bench run (which fails on release 1.0's RTL), views
  and view check (runs 010 and 011).

What is open or weaker than it reads:

- Mutant survivors at the top, the same in both releases: 95 (`ped_req`
  cut to one cycle) is caught by the project's handshake checker at the
  partitions' ports (`make check-handshake`, release 1.1's sources),
  which sign-off's bench may not hold, so sign-off still counts it as a
  survivor; 30 (bit 2 of the rows-waiting sum) and 104 (a lane CRC
  register updating between packets) are proved unable to change the
  design on release 1.1's RTL under assumptions that the specification
  states (`make prove-survivors`); 97 (the core command copied while
  idle, which the ring's frame timing after a ring reset hides) has no
  test or proof. The proof of 30 is not shown to need its assumption
  that the four partitions are in step. Top 23 and partition 101, lost
  resets, are proved equal to the RTL for every reset that spans a
  `clk_core` edge (`make prove-mutants`), not for any reset.
- After a ring reset, a new core request is kept from the end of an
  abandoned core action by timing (a whole frame against at most 129
  `clk_core` cycles), not by the handshake.
- The block's timing view is pessimistic by the block's clock
  reconvergence credit on the ADC, array and lane ports (0.20 to
  0.22 ns slow); the typical corner is not compared by the view check.
- The divider registers are simulated by the project's own model of
  their cell (run 004); the gate simulations rest on that model.
- Not run: an ATPG of the scan chains and a gate simulation with
  delays. The block carries no metal fill; the kit's density rules are
  read for information only (`make density`). The handshake checker
  runs on the RTL only.
- Release 1.1's gate patch takes 25 nets over Liberty's fanout limit,
  where no patch within it exists near the gate, and the repair stage
  buffers them (22 buffers); 51 of the 128 patches use nets between 40
  and 250 um from the replaced gate.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and
calls it. It runs the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, the lock, design and bench checks of
release 1.1, the partition's flow through
placement with its own fault checks, the equivalence proof of the
synthesized and placed partition against the RTL, the early sign-off
run of each level and the floorplan check. It ends with a line that
counts the steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS (with
the ECO stage after routing), then release 1.1's ECO on release 1.0's
routed top, runs the whole sign-off of `roc_partition`, `roc_top` and
`roc_top_idle` and then the project's own checks: insertion, skew, flat
timing across the hierarchy, the hand-off path report, utilization,
channels, outline, feed points, TopMetal2 spacing, clock slew, the scan
shift simulation, the stricter antenna deck, the four-state check and
the proofs of two reset mutants, and all of them again on release 1.1's
layout (`TOP_LEVEL=roc_top_idle`) with its gate patch check and
survivor proofs. `make release` then builds the hand-off views (`make
views`, and `make views TOP_LEVEL=roc_top_idle` for release 1.1), runs
the sign-off command with `--release` on all three configurations and
checks the views against the block (`make check-views`). `make
check-handshake` runs release 1.1's bench with the handshake checker. Each stage is redone only when
the content of its inputs changes; `build/` holds every result and is
never committed.

The project needs the machine's `signoff` command (version 1.6d), the
in-house synthesis, layout, simulation and equivalence tools, OpenROAD,
OpenSTA, KLayout, Verilator, SymbiYosys and the IHP SG13G2 kit in
`$PDK_ROOT`. `tools/` names the tools, their versions and the step that
each one runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog: `lib/` wrappers, `partition/`, `top/` |
| `model/`, `tb/` | reference model, self-checking testbenches, mutant proofs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `eco/` | release 1.1: RTL and bench patches, the gate patch, its design file and the survivor proofs |
| `flow/` | Tcl flow library, the setup, floorplan, clock, route and ECO scripts of each level, release 1.1's ECO stages (`roc_top_idle`), and the view writer |
| `scripts/` | the project's own checks, views, pictures and GDS merge |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tests/` | bad inputs and fault builds that show each own check failing |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the in-house tools |
