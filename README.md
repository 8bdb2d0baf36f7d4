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
block with the views listed in `doc/integration.rst`. Release 4.0 is a
base revision that recovers power: every bank word is written once,
whole, and clock gates stop each partition between bursts and each
register group that holds its value (Specification, section 13). It
keeps release 3.0's function, both grades (140 MHz and 160 MHz on one
layout), outline and pins. Release 4.0.1 mends two faults of release
4.0's top, a READ of `LOST` that counted removals made after it arrived
and a fall of `rst_n` that could cut a forwarded clock phase short, and
lays the top out again (Specification, section 14). Release 4.0.2, the
current one, is release 4.0.1's routed top with five `test_mode`
buffers sized up in its ECO stage, so that the hand-off timing view
agrees with the block's flat timing within 20 ps (Specification,
section 15).

![roc_top release 4.0.2, routed](doc/images/roc_top_4_0_2.png)

The picture is the routed and merged GDS of `roc_top` in release 4.0.2
(5,533.92 x 691.74 um, four partitions with their SRAMs), with its 69
spare-cell groups outlined in yellow, made by `make images` from run
025's layouts (routed DEFs byte for byte those of the release run); the
one below is its left end and quarter 0
(`doc/images/roc_top_4_0_2_q0.png`), and
`doc/images/roc_partition_4_0_2.png` shows the partition, whose layout
is release 4.0's. Release 4.0.1's pictures are
`doc/images/roc_top_4_0_1.png` and `roc_top_4_0_1_q0.png`, release 4.0's
pictures are `doc/images/roc_top_4_0.png`, `roc_top_4_0_q0.png` and
`roc_partition_4_0.png`, release 3.0's `doc/images/roc_top_3_0.png`,
`roc_top_3_0_q0.png` and `roc_partition_3_0.png`, release 2.0's
`doc/images/roc_top.png` and `roc_top_q0.png`.

![roc_top release 4.0.2, left end and quarter 0](doc/images/roc_top_4_0_2_q0.png)

Release 2.1 changes only metal and vias. The picture below is its
quarter 0 array-control corner (100 x 90 um at the top left of the
block), with the three spare cells in use and the `BURST` register
outlined, made by `make images-roc_top_burst` at release 2.1's commit.

![roc_top release 2.1, quarter 0's array-control corner](doc/images/roc_top_2_1_array0.png)

## Releases

| Release | Commit | What it is | Runs |
|---|---|---|---|
| 1.0 | `ab77e20` | the block as specified; lanes carry `0x0000` between packets | 008, 009 |
| 1.1 | `d586fe3` | release 1.0's layout with the lane idle word `0xAAAA` put in as an ECO | 010, 011 |
| 2.0 | `d1aef5b` (release run at `18731ca`) | the next base revision: release 1.1's function in the RTL, spare cells in the base layers of both levels | 012, 013, 014 |
| 2.1 | `72efd6b` | release 2.0's layout with `BURST` one `clk_col` cycle longer, made in the metal layers alone from spare cells | 015, 016 |
| 3.0 | `4d5ff4a` | the next base revision: release 2.1's function in the RTL, one layout signed off at 140 MHz and 160 MHz | 017, 018 |
| 3.0.1 | `43cad7f` | release 3.0's layouts and views unchanged; the testbench mended at both grades, and the final netlists simulated with SDF delays at the slow and fast corners | 019 |
| 3.0.2 | `4bad651` | release 3.0's layouts and views unchanged; the power at readout and idle at both grades, the partition measured in the top's workload and the SRAM access energy counted and carried into sign-off's power | 020 |
| 4.0 | `3ca296f` (release run at `3b48798` and `3dfe00d`) | the next base revision: power recovered by whole bank words, partition clock gates in the hubs and group clock gates, at both grades on one layout with release 3.0's outline and pins | 021, 022, 023 |
| 4.0.1 | `2e7f7af` (release run at `bfed85f` and `22f45f2`) | release 4.0 with two mends of the top's RTL (the order of a `LOST` read, clock generation and gate enables that change only at `clk_core` edges) and the top laid out again; the partition is release 4.0's | 024 |
| 4.0.2 | see Status | release 4.0.1's routed top with five `test_mode` buffers sized up in its ECO stage, so that the hand-off view agrees with flat timing within 20 ps; RTL, partition and every stage up to routing are release 4.0.1's | 025 |

- Release 1.1 changes one function: in functional mode and outside
  reset, every lane carries `0xAAAA` in each `clk_word` cycle that holds
  no header, pixel word or CRC (Interface, section 1.4). It was made as
  a change to the signed-off layout: one gate in each of the 128 changed
  lane registers' D input replaced in release 1.0's routed top
  (Specification, section 7). Its pictures are kept in
  `doc/images/roc_top_1_1.png` and `roc_top_1_1_slice0.png`.
- Release 2.0 rebuilds both levels from RTL that holds release 1.1's
  function, so that a full build gives what the released layout does.
  Its base layers carry 12 groups of 22 spare cells in each partition
  and 21 in the top (69 in the block, 1,518 cells), every register lies
  within 300 um of a group, and every net is repaired to 7 loads so
  that any net can take one more in a metal-only change (Specification,
  section 8). A trial change on a copy of its routed top, by metal and
  vias alone, passed sign-off's frozen and timing checks (run 013).
- Release 2.1 is the first metal-only change of release 2.0: `BURST`
  (line 5 of `array_ctl` in every quarter) stays high one `clk_col`
  cycle after the burst's last row, so that the array's column circuits
  stay on through the cycle after the last pixel reset (Interface,
  section 1.3). Each quarter joins one spare flop, one `nor2_2` and one
  `inv_4` of its array-control group on release 2.0's routed top: 28
  pins, 38 nets rerouted, no cell added, removed, moved or resized, and
  nine new masks (Metal1 to Metal5, Via1 to Via4; Specification,
  section 9). At its commit, `rtl/`, `tb/` and `model/` are release
  2.0's, `eco/` holds the RTL and bench patches that the build applies
  to a copy, `flow/roc_top_burst` the change stage and
  `signoff/roc_top_burst.toml` its sign-off configuration. Its picture is
  `doc/images/roc_top_2_1_array0.png` (quarter 0's array-control
  corner, the used cells and the line register outlined).
- Release 3.0 rebuilds both levels from RTL that holds release 2.1's
  function, keeps release 2.0's outline, pins and spare-cell sites, and
  signs the same layout off in two grades: 140 MHz (`func`) and 160 MHz
  (`func160`), the same machine cycle for cycle with the same port
  budgets in ns (Specification, section 10; Integration Notes, section
  12). Its views cover both grades and the scan shift mode. At 160 MHz
  a metal-only change cannot join 65 of the partition's registers from
  their nearest spare group (Spare Reach at 160 MHz).
- Release 4.0 rebuilds both levels from RTL that writes each bank word
  once, whole, from holding registers (half the bank writes), gates the
  three clocks of each partition in its hub (open during a burst, a
  shadow pedestal write or a reset of the partition), and gates the
  register groups that hold their value at both levels, each gated
  register keeping its own load condition (Specification, section 13).
  At readout and 140 MHz (typical corner) a partition draws 23.18 mW
  against 28.38 mW in release 3.0.2 and the block 99.82 mW against
  121.0 mW; at idle a partition draws 0.0027 mW against 4.67 mW and the
  block 3.14 mW against 23.8 mW. Both levels are open on one item: the
  partition is filled to 55.91%, over the 54.0 +- 0.5% target, at
  release 3.0's outline (Status).
- Release 4.0.1 rebuilds the top from RTL in which a READ of `LOST`
  takes the count as it is queued, and in which each hub clears its
  dividers from `clock_run`, a register without an asynchronous clear,
  with the partition gates' enable made of such registers alone
  (Specification, section 14). It was laid out again rather than
  changed by ECO, so no ECO script or patch belongs to it. The
  partition is built from release 4.0's RTL and scripts, with release
  4.0's figures. Both levels stay open on the partition's utilization
  alone (Status).
- Release 4.0.2 changes release 4.0.1's routed top in its ECO stage:
  the five buffers and inverters that carry `test_mode` behind its port
  buffer, which the timing repair after the clock tree had sized down
  for area, take strength 4 again, so that the held selects of the
  hubs' clock muxes no longer slow the divided clocks in flat timing
  while the timing view, whose session gives a held net no edge, left
  that delay out (Specification, section 15). The script is the top's
  ECO stage (`flow/roc_top/eco.tcl`), run by `make` as every stage.
- Releases 1.0 and 1.1 stay buildable from their commits: `git checkout
  ab77e20 && make signoff` rebuilds release 1.0 and `git checkout
  d586fe3 && make signoff` both 1.0 and the ECO of 1.1, each with its
  own sign-off configurations, figures and run records; `make release`
  there adds the views. The ECO of release 1.1 (`flow/roc_top_idle`,
  `signoff/roc_top_idle.toml` and its patches) lives only in its
  commit, since it builds from release 1.0's RTL, and so does release
  2.0's metal-only trial (`make trial-metal` at `d1aef5b`). Releases
  2.0 and 2.1 build from their commits as well (`git checkout 72efd6b &&
  make signoff` builds both), release 3.0.2 builds from `4bad651`
  (`make signoff` and `make power-points`), release 4.0 from
  `3ca296f` and release 4.0.1 from `2e7f7af`. The main line holds
  release 4.0.2.

## Targets and results

Release 2.0's layouts and figures come from commit `d1aef5b`; `18731ca`
mended one fault's build script for the release run, and later commits
change documents only. From a clean clone, `make signoff` rebuilt both
levels to GDS and gave `SIGNOFF PASS` for `roc_partition` (30 checks)
and then for `roc_top` (31) with every project check passing, in 33
min, and `make release` gave `SIGNOFF PASS` for both levels with
`--release` (faults 12 of 12 and 18 of 18) and 112 of 112 items of the
view check within 20 ps, in 24 min (run 014, `runs/014_release_2_0.rst`).
Release 2.1's change and figures come from commit `72efd6b`, and later
commits change documents only. From a clean clone, `make signoff`
rebuilt release 2.0, made the change and gave `SIGNOFF PASS` for
`roc_partition` (30), `roc_top` (31) and `roc_top_burst` (32) with every
project check of both releases passing, in 52 min, and `make release`
gave `SIGNOFF PASS` for all three with `--release` (faults 12 of 12,
18 of 18 and 2 of 2) and 112 of 112 items of the view check within
20 ps for each top, in 36 min (run 016, `runs/016_release_2_1.rst`; the change itself
is run 015). Release 3.0's layouts and figures come from commit `4d5ff4a`,
and later commits change documents only. From a clean clone placed
beside the lock, `make signoff` rebuilt both levels and gave `SIGNOFF
PASS` for `roc_partition` (31 checks) and `roc_top` (32), `lock`
included, in `func`, `func160` and `shift`, with every project check
passing, in 41 min, and `make release` gave `SIGNOFF PASS` for both
levels with `--release` (faults 12 of 12 and 18 of 18, `lock`
included), the view check against flat timing in all
three modes at three corners and the power of the 160 MHz grade, in
49 min (run 018, `runs/018_release_3_0.rst`; the routed layouts are
run 017's byte for byte). Release 3.0.2 adds the power of the same
layouts at readout and idle from commit `4e08515`: from a clean clone
placed beside the lock, `make signoff` gave `SIGNOFF PASS` for
`roc_partition` (30 checks) and `roc_top` (31) with every project check
passing, in 55 min, `make power-points` ran the six other points in
18 min, and `make release` gave `SIGNOFF PASS` for both levels with
`--release`, views equal to release 3.0's, the view check, the power
points and the simulations with delays, in 69 min (run 020,
`runs/020_release_3_0_2.rst`). Release 4.0's layouts and figures
come from a clean clone of `3b48798` placed beside the lock: `make
signoff` rebuilt both levels and gave `SIGNOFF OPEN` for
`roc_partition` (29 checks passed, the utilization fault open) and
`roc_top` (30 passed, its level check open), `lock` included, with
every project check passing but the utilization, the flat timing at
160 MHz and the spare-reach list (written again for these layouts), in
72 min; `make power-points` ran the six other points in 22 min, every
power goal met; and `make release`, in the same clone brought to
`3dfe00d`, gave `SIGNOFF FAIL` with `--release` at both levels, on the open
utilization fault and, at the top, the level check and the flat-timing
fault whose clean copy needs the flat check to pass, with every other
check passing (run 023, `runs/023_release_4_0.rst`).
Release 4.0.1's layouts and figures come from a clean clone of
`bfed85f` placed beside the lock: `make signoff` rebuilt both levels
and gave `SIGNOFF OPEN` for `roc_partition` (29 checks passed, the
utilization fault open) and `roc_top` (30 passed, its level check
open), `lock` included, with every project check passing but the
utilization, in 84 min on a loaded machine; and `make release`, in the same clone brought to `22f45f2`
(documents only in between), gave `SIGNOFF FAIL` with `--release` at
both levels on the open utilization fault and, at the top, the level
check and the view fault, the view check 250 of 252 items within
20 ps, the power points with every goal met and the simulations with
delays 31 of 32 runs as expected with the scan shift at both corners,
in 71 min (run 024,
`runs/024_release_4_0_1.rst`).
Release 4.0.2's layouts and figures come from a clean clone of
`a6a27e0` placed beside the lock: `make signoff` gave `SIGNOFF OPEN`
for `roc_partition` (29 checks passed, the utilization fault open) and
`roc_top` (30 passed, its level check open), `lock` included, with
every project check passing but the utilization, in 60 min; and `make
release` in the same clone gave `SIGNOFF FAIL` with `--release` at both
levels on the open utilization fault and, at the top, the level check
alone, the view check 252 of 252 items within 20 ps, the power points
with every goal met and the simulations with delays 31 of 32 runs as
expected with the scan shift at both corners, in 62 min (run 025,
`runs/025_release_4_0_2.rst`).
"(140 MHz)" marks a figure
of the 160 MHz grade that is the 140 MHz one, since the layout is the
same. "Own" marks a
project script; every other figure is the sign-off command's. Release
1.0's figures are run 008's and release 1.1's run 010's (their own
skew per partition domain from run 011's rebuild of the same layouts);
"(1.0)" marks a figure that release 1.1 shares with release 1.0.

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 3.0, 140 MHz (`func`) | Release 3.0, 160 MHz (`func160`) | Release 4.0, 140 MHz (`func`) | Release 4.0, 160 MHz (`func160`) | Release 4.0.1, 140 MHz (`func`) | Release 4.0.1, 160 MHz (`func160`) | Release 4.0.2, 140 MHz (`func`) | Release 4.0.2, 160 MHz (`func160`) | Judged by |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Setup, slow corner, worst mode: partition / top | 7.1429 ns period | +0.804 / +0.327 ns | (1.0) / +0.361 ns | +0.602 / +0.733 ns | (2.0) / +0.733 ns | +1.005 / +1.036 ns | +0.221 / +0.143 ns (6.25 ns) | +0.797 / +0.818 ns | +0.351 / +0.167 ns (6.25 ns) | +0.797 / +1.140 ns | +0.351 / +0.360 ns (6.25 ns) | +0.797 / +1.059 ns | +0.351 / +0.380 ns (6.25 ns) | sign-off slack |
| Hold, worst corner and mode: partition / top | 50 ps uncertainty | +0.051 / +0.069 ns | (1.0) / +0.069 ns | +0.098 / +0.061 ns | (2.0) / +0.061 ns | +0.061 / +0.060 ns | +0.061 / +0.060 ns | +0.093 / +0.071 ns | +0.093 / +0.071 ns | +0.093 / +0.072 ns | +0.093 / +0.072 ns | +0.093 / +0.072 ns | +0.093 / +0.072 ns | sign-off slack |
| Flat setup / hold across the hierarchy | 0 | +0.309 / +0.051 ns | +0.341 / +0.051 ns | +0.696 / +0.055 ns | +0.696 / +0.055 ns | +1.048 / +0.053 ns | +0.156 / +0.053 ns | +0.173 / +0.064 ns | **-0.273** / +0.064 ns (a shift-mode scan input path; open) | +0.654 / +0.058 ns | +0.208 / +0.058 ns | +0.634 / +0.058 ns | +0.188 / +0.058 ns | own |
| Scan shift, 25 MHz | every chain returns its pattern | 16 chains | 16 chains | 16 chains, every scan register outside the spares | 16 chains; the 4 tail flops in none | 16 chains, every scan register outside the spares | (140 MHz) | 16 chains, every scan register outside the spares | (140 MHz) | 16 chains, every scan register outside the spares | (140 MHz) | 16 chains, every scan register outside the spares | (140 MHz) | own scan simulation |
| Throughput / row latency | 2.0 samples a cycle / 28 cycles | 2.0 / 20 | 2.0 / 20 | 2.0 / 20 | 2.0 / 20 | 2.0 / 20 | 2.0 / 20 (125.0 ns) | 2.0 / 20 | 2.0 / 20 (125.0 ns) | 2.0 / 20 | 2.0 / 20 (125.0 ns) | 2.0 / 20 | 2.0 / 20 (125.0 ns) | testbench workload |
| Insertion, `clk_core` pin to any sink | 5.1 ns | 4.30 ns | 4.31 ns | 4.34 ns | 4.34 ns | 4.25 ns (shift 4.74 ns) | 4.25 ns | 4.33 ns (shift 4.65 ns) | 4.33 ns | 4.30 ns (shift 4.86 ns) | 4.30 ns | 4.30 ns (shift 4.87 ns) | 4.30 ns | own |
| Skew per domain in a partition | 0.6 ns | 0.28 ns | (1.0) | 0.34 ns | (2.0) | 0.29 ns | (140 MHz) | 0.30 ns | (140 MHz) | 0.30 ns | (140 MHz) | 0.30 ns | (140 MHz) | own |
| Skew block-wide / at crossing registers | 0.8 ns | 0.59 / 0.34 ns | 0.59 / 0.34 ns | 0.47 / 0.24 ns | 0.47 / 0.24 ns | 0.39 / 0.16 ns | 0.39 / 0.16 ns | 0.34 / 0.26 ns | 0.34 / 0.26 ns | 0.49 / 0.50 ns | 0.49 / 0.50 ns | 0.48 / 0.49 ns | 0.48 / 0.49 ns | own |
| Utilization in partitions | 54.0 +- 0.5% | 53.86% | (1.0) | 53.87% | (2.0) | 53.97% | (140 MHz) | **55.91%** (open) | (140 MHz) | **55.91%** (open) | (140 MHz) | **55.91%** (open) | (140 MHz) | own |
| Partition outline | 770,000-790,000 um2 | 1331.04 x 582.12 um (774,825 um2) | (1.0) | 1343.52 x 585.90 um (787,168 um2) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | sign-off goals |
| Block outline | 3,720,000-3,880,000 um2, 8:1 within 0.5% | 5484.00 x 687.96 um (7.971:1) | (1.0) | 5533.92 x 691.74 um (8.000:1, 3,828,034 um2) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | (2.0) | sign-off goals; own |
| Channels between partitions | 25 um | 20.16 um | (1.0) | 20.16 um | (2.0) | 20.16 um | (140 MHz) | 20.16 um | (140 MHz) | 20.16 um | (140 MHz) | 20.16 um | (140 MHz) | own |
| Static IR drop per rail: partition / top | 1.5% per level | 0.04% / 0.26% | 0.26% (top) | 0.04% / 0.26% | (2.0) / 0.26% | 0.06% / 0.26% | 0.07% / 0.30% | 0.04% / 0.44% | 0.05% / 0.51% | 0.04% / 0.43% | 0.05% / 0.49% | 0.04% / 0.43% | 0.05% / 0.49% | sign-off ir, at the feed points |
| TopMetal2 spacing (TM2.bR) | 5 um | none closer | none closer | none closer | none closer | none closer | (140 MHz) | none closer | (140 MHz) | none closer | (140 MHz) | none closer | (140 MHz) | own |
| DRC, LVS, antennas | no marker | clean | clean | clean | clean | clean | (140 MHz) | clean | (140 MHz) | clean | (140 MHz) | clean | (140 MHz) | sign-off drc, lvs, antenna |
| Antennas, stricter deck | ratio 200 (220 may stand) | no marker | no marker | no marker | no marker | no marker | (140 MHz) | no marker | (140 MHz) | no marker | (140 MHz) | no marker | (140 MHz) | own |
| Lane outputs against the forwarded `clk_word`: hold, fast | 0 | +0.140 ns | +0.140 ns | +0.144 ns | +0.144 ns | +0.133 ns | +0.133 ns | +0.135 ns | +0.135 ns | +0.117 ns | +0.117 ns | +0.118 ns | +0.118 ns | sign-off slack |
| Spare groups: registers within 300 um / critical within 100 um | all | --- | --- | 232.7 / 37.0 um worst (partition), 179.7 um (top) | (2.0) | 227.3 / 52.5 um worst (partition), 179.7 um (top) | (140 MHz); 65 partition registers out of spare reach | 226.6 / 54.6 um worst (partition) | (140 MHz); 34 partition registers out of spare reach | 226.6 / 54.6 um worst (partition), 179.8 um (top) | (140 MHz); 33 partition registers out of spare reach | 226.6 / 54.6 um worst (partition), 179.8 um (top) | (140 MHz); 33 partition registers out of spare reach | own |
| Largest load count of any net (spare ties apart) | 7 | not measured | not measured | 7 | 7; joined nets 7 (limit 8) | 7 | (140 MHz) | 7 | (140 MHz) | 7 | (140 MHz) | 7 | (140 MHz) | own |
| Hand-off view against the block | 20 ps | 112 of 112 | 112 of 112 | 112 of 112 | 112 of 112 | 81 of 81 within 20 ps (flat; slow, typical and fast) | 81 of 81 within 20 ps (flat; slow, typical and fast) | 252 of 252 within 20 ps (flat; three modes, three corners) | (all modes) | **250 of 252** within 20 ps (`array_ctl[23]` setup, slow, +21.7 ps; mended in release 4.0.2) | (all modes) | 252 of 252 within 20 ps (worst 9.4 ps) | (all modes) | own view check |
| Power on each release's workload (typical corner): an idle partition / the top averaged over its run | --- | 5.04 / 25.35 mW | (1.0) / 25.36 mW | 5.21 / 26.08 mW | (2.0) / 26.08 mW | 5.18 / 25.97 mW | 5.92 / 29.62 mW | --- | --- | --- | --- | --- | --- | sign-off power |
| Clock power on the same workload: idle partition / top's own | --- | 1.57 / 2.20 mW | --- | 1.69 / 2.25 mW | (2.0) / 2.25 mW | 1.67 / 2.22 mW | 1.90 / 2.53 mW | --- | --- | --- | --- | --- | --- | sign-off power |
| Power at readout (typical corner), run 020: partition / block | --- | not measured | not measured | not measured | not measured | 28.38 / 121.0 mW | 32.64 / 139.0 mW | 23.18 / 99.82 mW (run 023; at most 24.0 / 103) | 26.67 / 114.75 mW (at most 27.5 / 118) | 23.18 / 99.76 mW (run 024; at most 24.0 / 103) | 26.67 / 114.68 mW (at most 27.5 / 118) | 23.18 / 99.76 mW (run 025; at most 24.0 / 103) | 26.67 / 114.68 mW (at most 27.5 / 118) | sign-off power, SRAM access energy added |
| Power at idle (typical corner), run 020: partition / block | --- | not measured | not measured | not measured | not measured | 4.67 / 23.8 mW | 5.33 / 27.2 mW | 0.0027 / 3.14 mW (run 023; at most 0.5 / 5.0) | 0.0027 / 3.55 mW (at most 0.6 / 5.7) | 0.0027 / 3.11 mW (run 024; at most 0.5 / 5.0) | 0.0027 / 3.52 mW (at most 0.6 / 5.7) | 0.0027 / 3.11 mW (run 025; at most 0.5 / 5.0) | 0.0027 / 3.53 mW (at most 0.6 / 5.7) | sign-off power |
| Power at readout, fast corner (1.32 V), run 020: partition / block | --- | not measured | not measured | not measured | not measured | 36.12 / 153.6 mW | 41.53 / 176.5 mW | 29.41 / 126.31 mW (run 023) | 33.83 / 145.18 mW | 29.41 / 126.24 mW (run 024) | 33.83 / 145.10 mW | 29.41 / 126.24 mW (run 025) | 33.83 / 145.10 mW | sign-off power, SRAM access energy added |
| Static drop at readout (typical / fast), run 020: partition / top | 1.5% per level | not measured | not measured | not measured | not measured | 0.061 / 0.059% and 0.54 / 0.56% | 0.070 / 0.067% and 0.62 / 0.64% | 0.043 / 0.043% and 0.44 / 0.46% (run 023) | 0.049 / 0.049% and 0.51 / 0.52% | 0.043 / 0.043% and 0.43 / 0.44% (run 024) | 0.049 / 0.049% and 0.49 / 0.51% | 0.043 / 0.043% and 0.43 / 0.44% (run 025) | 0.049 / 0.049% and 0.49 / 0.51% | sign-off ir |
| Wire length: partition / top's own | --- | 533,931 / 1,051,700 um | --- | 548,304 / 1,055,205 um | (2.0) / 1,056,171 um | 550,195 / 1,073,892 um | (140 MHz) | 591,132 / 1,099,551 um | (140 MHz) | 591,132 / 1,073,468 um | (140 MHz) | 591,132 / 1,073,390 um | (140 MHz) | sign-off |

The sizes below compare the plan's estimate with what was built; spare
cells are counted apart and are no part of the planned size. The plan
assumed about 15,000 cells a partition and 13,000 at the top, about
73,000 placed cells in all. The RTL that implements the specification
synthesizes to a third of that, so the estimate was corrected (the
outline is solved from the real netlist) and nothing was added to the
design to reach a size.

| Cells | Partition | Top, own logic | Whole block |
|---|---|---|---|
| Planned (estimate) | 15,000 | 13,000 | about 73,000 |
| Synthesized, release 1.0 | 5,037 | 5,800 | 25,948 |
| Synthesized, release 2.0 (spares apart) | 5,042 (+264 spare) | 5,689 (+462 spare) | 25,857 (+1,518 spare) |
| Placed and routed, release 1.0 (fill excluded) | 7,719 | 10,384 | 41,260 |
| Placed and routed, release 2.0 (fill and spares excluded) | 7,900 (+264) | 10,585 (+462) | 42,185 (+1,518) |
| Buffers for the 7-load margin (against a limit of 8) | +124 (+50 in the tree) | +175 (+56 in the tree) | +671 |

## Status

Release 4.0.2's figures come from run 025 (`runs/025_release_4_0_2.rst`):
the release run from a clean clone of `a6a27e0` placed beside the lock,
and the main build of the same commit for the pictures, whose routed
layouts equal the clone's byte for byte. Its RTL, constraints, partition
and top up to routing are release 4.0.1's; the top's ECO stage gives the
five `test_mode` buffers and inverters behind the port buffer strength
4 again (Specification, section 15). Both levels are timed in every
mode on one layout at 140 MHz (`func`), 160 MHz (`func160`) and in scan
shift (`shift`), with release 3.0's outline and pins. Both sign-off runs
end `SIGNOFF OPEN`: the partition on its utilization fault alone
(`signoff/pending`; the partition is filled to 55.91% against 54.0 +-
0.5%), the top on its level check, which the partition's open run
leaves open. Everything else that sign-off judges passes, and every
project check of `make signoff` passes but the utilization. The worst
slacks from sign-off (run 025) are listed below.

| Figure | Limit | `func` (140 MHz) | `func160` (160 MHz) | `shift` |
|---|---|---|---|---|
| Setup, slow corner: partition / top | 0 | +0.797 / +1.059 ns | +0.351 / +0.380 ns | +13.861 / +13.787 ns |
| Hold, fast corner: partition / top | 0 (50 ps uncertainty) | +0.093 / +0.072 ns | +0.093 / +0.072 ns | +0.093 / +0.072 ns |
| Recovery (slow): partition / top | 0 | +1.646 / +2.624 ns | +0.753 / +1.731 ns | +34.503 / +35.478 ns |
| Removal (fast): partition / top | 0 | +0.246 / +0.133 ns | +0.246 / +0.133 ns | +0.246 / +0.141 ns |
| Flat setup (slow) / hold (fast) across the hierarchy | 0 | +0.634 / +0.058 ns | +0.188 / +0.058 ns | +7.183 / +0.058 ns |
| Power / static drop, block at readout (typical corner) | 1.5% | 99.76 mW / 0.43% | 114.68 mW / 0.49% | --- |

`make release` in the same clone (run 025) gave `SIGNOFF FAIL` with
`--release` at both levels, on the open utilization fault and, at the
top, on the level check that it leaves open; the top's 18 faults
passed, the release-only `view_arc` fault among them. The view check
passed 252 of its 252 items within 20 ps (largest difference 9.4 ps,
`array_ctl[23]` setup at the slow corner), the power points passed with
every goal met, and `make gatesim` ran 31 of 32 runs as expected (the
four `assert_sweep` runs among them pass, with 0 failing violations at
the dividers and hub gates) and the scan shift with delays at both
corners (16 of 16 chains, 0 violations); the planted reset fault at
6.25 ns is the miss, as in releases 4.0 and 4.0.1.

Release 4.0.1 (commit `2e7f7af`, run 024, `runs/024_release_4_0_1.rst`;
its release run from a clean clone of `bfed85f`) mended two faults of
release 4.0's top in the RTL (Specification, section 14) and laid the
top out again. On its layout the view check passed 250 of 252 items
(`array_ctl[23]` setup at the slow corner, +21.7 ps), which release
4.0.2 mends.

Release 4.0 (commit `3ca296f`, RTL frozen since `9aeb05d`; the levers
judged one at a time in run 021, the passes up to the freeze in run
022, and the release run from a clean clone of `3b48798` in run 023,
`runs/023_release_4_0.rst`) recovered the power below. Its sign-off runs
ended `SIGNOFF OPEN` on the same utilization item, and its flat
`func160` setup missed by 0.273 ns on a shift-mode scan input path,
which release 4.0.1's layout meets.

The power targets of release 4.0 stand as goals on `power_mw` in each
point's sign-off configuration. In run 025 sign-off judged every one,
in the main runs and in the six other point runs of each level (`make
power-points`, whose top runs take the bench for the throughput and
latency goals as well), and every goal passed (Specification, sections
13.8 and 14.3). With `--release` both levels fail on the open
utilization fault alone. Release 3.0.2's figures (run 020) are the
baseline.

| Point (typical corner) | Release 3.0.2 | Target | Release 4.0 | Release 4.0.1 | Release 4.0.2 |
|---|---|---|---|---|---|
| Partition, readout, 140 / 160 MHz | 28.38 / 32.64 mW | at most 24.0 / 27.5 mW | 23.18 / 26.67 mW | 23.18 / 26.67 mW | 23.18 / 26.67 mW |
| Block, readout, 140 / 160 MHz | 121.0 / 139.1 mW | at most 103 / 118 mW | 99.82 / 114.75 mW | 99.76 / 114.68 mW | 99.76 / 114.68 mW |
| Partition, idle, 140 / 160 MHz | 4.67 / 5.33 mW | at most 0.5 / 0.6 mW | 0.0027 / 0.0027 mW | 0.0027 / 0.0027 mW | 0.0027 / 0.0027 mW |
| Block, idle, 140 / 160 MHz | 23.8 / 27.2 mW | at most 5.0 / 5.7 mW | 3.14 / 3.55 mW | 3.11 / 3.52 mW | 3.11 / 3.53 mW |
| Partition / block, readout, fast corner, 140 / 160 MHz | 36.12 / 41.53 and 153.6 / 176.5 mW | --- | 29.41 / 33.83 and 126.31 / 145.18 mW | 29.41 / 33.83 and 126.24 / 145.10 mW | 29.41 / 33.83 and 126.24 / 145.10 mW |
| Partition / block, idle, slow corner (125 C), 140 MHz | 3.75 / 19.16 mW | --- | 0.013 / 2.58 mW | 0.013 / 2.56 mW | 0.013 / 2.56 mW |

Release 4.0 keeps release 3.0's outline and pins; the partition is
filled to 55.91%. The layouts are pictured in
`doc/images/roc_top_4_0.png`, `roc_top_4_0_q0.png` and
`roc_partition_4_0.png` (`make images`). Review rows G1 to G6 are in the
design review with the run that covers each.

Release 3.0 (commit `4d5ff4a`, RTL frozen since `c0ed689`, run 017;
released in run 018, `runs/018_release_3_0.rst`) is signed off in every
mode on one layout; its figures are those of the targets table above.

Release 3.0.1 (commit `43cad7f`, run 019, `runs/019_release_3_0_1.rst`;
its sign-off and release runs are of `5f47f37`, which differs in the
timing-check judge alone) verifies these layouts without changing them: the RTL, constraints,
flow scripts, routed layouts, views and sign-off figures are release
3.0's, and `make check-views-release` compares the views with release
3.0's. The testbench passes every run at 7.1429 ns and 6.25 ns from
seeds 1 to 3 (`make bench-grades`, 96 runs) and sign-off's own bench
passes at 6.25 ns as well (`make signoff-bench160`). The final
netlists of both levels pass the short runs at both periods and both
corners with SDF delays, the scan shift at 25 MHz at both corners,
and the three calibrated failing runs (`make gatesim`, section 12.3 of
the integration notes).

Release 3.0.2 (commit `4bad651`, run 020,
`runs/020_release_3_0_2.rst`; its sign-off and power runs are of
`4e08515`, which differs from it in the recorded figures and the power
tables alone; later commits add the breakdowns of the fast and slow
points and a stricter power summary, and change documents) measures the
power of these layouts at readout and idle without changing them: the
RTL, constraints, flow scripts, routed layouts (byte for byte) and
views are release 3.0's, and so is every sign-off figure but power,
static drop and the bench's figures of its longer workload run. The main sign-off runs take power and drop at readout, with the
partition measured in the top bench's `workload` run, and six more
points give idle, 160 MHz and the fast and slow corners
(Specification, section 12; Integration Notes, section 13). At readout
the block draws 121.0 mW at 140 MHz and 139.0 mW at 160 MHz (typical),
153.6 and 176.5 mW at the fast corner, with static drops of 0.54 to
0.64%; at idle 23.8 and 27.2 mW. A partition at readout draws
28.38 mW, of which its SRAMs 18.20 mW, 4.78 mW of them the access
energy that sign-off's duty weighting misses and the per-macro power
setting adds back. Review rows P1 to P3 are in the design review.

What is closed, with the run that closed it:

- Specification, interface and review table (`doc/`), reference model,
  RTL of both levels at `LANES` = 4, self-checking testbench (13 runs),
  coverage and mutants at the release bars; constraints by level and
  mode, scan, clock trees, routing, ECO stages, GDS and hand-off views
  (runs 003 to 009, release 1.0).
- Release 1.1, the lane idle word as an ECO on release 1.0's layout
  (runs 010 and 011).
- Release 2.0: the idle word in `rtl/` and `tb/` (the bench checks every
  lane in every `clk_word` cycle), the handshake checker and the
  survivor proofs run in `make signoff` on its RTL; spare-cell groups
  at both levels at sites that the specification derives, placed as
  fixed clusters, left out of scan, the flow's gates and the register
  checks by name; every net repaired to 7 loads; the outline solved
  again; the spare items of the floorplan check on the placed and final
  layouts of both levels, each seen to fail on a bad input; the
  spare-cell map and the rules of a metal-only change in the
  integration notes; the metal-only trial (run 013); sign-off and
  release of both levels (runs 012 and 014). Review rows S1 to S5 are
  in the design review with their checks.
- Release 2.1: the BURST tail as a metal-only change on release 2.0's
  routed top, the RTL patch written on the spare cells themselves, the
  bench's BURST check with two new runs (failing on release 2.0's RTL),
  one list of used spare cells read by every check that leaves spares
  out by name, the mask comparison of the two GDS, sign-off of the
  changed top with the project's checks, and its views (runs 015 and
  016). Review rows M1 to M3 are in the design review with their
  checks.
- Release 3.0: release 2.1's function in the RTL, the 160 MHz grade on
  release 2.0's outline with the cycle schedule kept, the reset window
  of the partition budgeted and traced, the `scan_in` budget from the
  registers' mean clock, views of all three modes checked against the
  block's flat timing at three corners, power and drop at both grades
  from sign-off, the list of registers out of spare reach at 160 MHz,
  the make-up of the tightest paths, and both levels signed off and
  released (runs 017 and 018). Review rows F1 to F4 are in the design
  review.
- Release 3.0.1: the testbench's event timing from the clocks' own
  formulas (review row F4 closed), a check that every stimulus lies a
  quarter period from its sampling clock's edges, the ring's phase
  swept in every run with each crossing's capture phase filled in 16
  bins at each grade, a run that catches survivor 97 (`late_request`),
  sign-off's bench at 6.25 ns, and the final netlists simulated with
  SDF delays at both corners and periods with timing-check exclusion
  lists built from the netlist (run 019). Review rows V1 to V5 are in
  the design review.
- Release 3.0.2: readout and idle windows in the testbench's
  `workload` run with their checks, the partition's power taken from
  the top's workload at readout, the SRAM accesses counted and priced
  at the kit's Liberty energies with the difference carried into
  sign-off's power and drop, seven power points at both levels, the
  breakdown by unit, role and register group, and the levers for the
  next base revision (run 020). Review rows P1 to P3 are in the design
  review.
- Release 4.0: whole bank words from holding registers, clock gates in
  the hubs on each partition's three clocks and on the register groups
  that hold their value at both levels, each gated register keeping its
  own load condition; the levers judged one at a time on routed
  layouts (run 021), two more tried and not taken (SRAM clock gates,
  lane operand isolation); the power targets as sign-off goals on every
  point, all met; the clock trees built again behind the gates, with
  insertion and skew within their budgets; the gating checks
  (`make gating-compare`, `make gating-check`, each seen to fail on a
  planted late enable by `make check-gating-fault`) and the four-state
  check of every gate's enable (`make sim-xcheck-gates`); the proofs
  following the gated RTL; spare groups placed again and the spare
  reach list renewed; views, power points and simulations with delays
  of the new layouts (runs 022 and 023). Review rows G1 to G6 are in
  the design review.
- Release 4.0.1: a READ of `LOST` answers the removals before its
  arrival, tested in `ring_loop` (sign-off's bench) and `lost_order`;
  the dividers and the partition gates' enable change only at
  `clk_core` edges, tested by `assert_sweep` with delays at both corners
  and grades with the dividers' and gates' checks judged in reset, both
  failing on release 4.0's RTL; a gating rule and planted fault for the
  hub gates held open in reset; the top laid out again, with the flat
  `func160` setup met (run 024).
- Release 4.0.2: the view check's miss at `array_ctl[23]` traced to the
  `test_mode` buffers that the timing repair had sized down, whose slow
  edges at the hubs' held mux selects flat timing counts and the view
  does not; the five cells sized up in the top's ECO stage, and every
  item of the view check within 20 ps again, the top's `view_arc` fault
  passing with `--release` (run 025).

What is open or weaker than it reads:

- Releases 4.0 to 4.0.2, utilization: the partition is filled to
  55.91% at release 3.0's outline against 54.0 +- 0.5%. Lever 1's
  holding registers and the kept load conditions add about 15,000 um2
  against 4,100 um2 of headroom, the outline cannot grow inside the
  locked die-area goals, and three attempts to pay the cells back saved
  about 2,000 um2 (run 022). The partition's utilization fault and the
  top's level check stand in `signoff/pending`, so both sign-off runs
  end `SIGNOFF OPEN` and a run with `--release` fails on them.
- Releases 4.0.1 and 4.0.2, mutants at the top: 26 of 30 and control
  19 of 20 in run 025's sign-off run (18 of 20 in run 024's, where
  control mutant 96 survived the bench) on the sample that the changed
  RTL draws. Quarter 3's reset term of the
  hub gate enable stuck at 0 changes no port and no SRAM write, and
  `make gating-check` catches it (a hub gate closed while its partition
  is in reset); hub 2's `clk_col` gate enable held high only costs
  power, and `make gating-check` catches it as a hub gate open in the
  idle window; the lost reset of the core synchronizer and the stuck sum
  bit of the read control are proved by `make prove-mutants` and `make
  prove-survivors`. The control survivors: `ped_req` cut to one cycle,
  which the handshake checker at the partitions' ports catches (`make
  check-handshake`), and a lane CRC's kept load condition held high,
  which changes nothing while its gate works and with the gate open is
  the CRC update held high, proved unable to change the design (`make
  prove-survivors`, top104).
- Release 4.0.2, hand-off views: flat timing still counts the held
  `test_mode` select's transition at the hubs' clock muxes, now 0.20 to
  0.67 ns, into each divided clock (5.5 ps on `array_ctl[23]`'s launch
  clock), which the view leaves out.
- Releases 4.0.1 and 4.0.2, sampling of `rst_n`'s fall: each hub's `clock_run` and
  the core port's `burst_active` and `ped_wake` take their next state
  from registers that `rst_n` clears asynchronously, so each can go
  metastable when `rst_n` falls; each has a `clk_core` period to settle
  before a divider or a gate takes it (Specification, section 13.3).
  The simulation with delays excuses these three by name or by the
  reset window, and the power-up reset still excuses the dividers and
  gates, whose enable is unknown until the first `clk_core` edge.
- Release 4.0, the gating checks run on the RTL with Verilator, which
  starts every register at 0: the trace file sets the hubs' last reset
  stage to 1 at time 0 so that the bench's first reset reaches the
  gated registers with an asynchronous clear (a zero-delay artifact;
  silicon and a four-state simulator clear them without a clock). The
  checks cover `LANES` = 4 and seed 1.
- Releases 4.0 to 4.0.2, simulations with delays: releases 4.0.1 and
  4.0.2 ran 31 of 32 runs as expected, with the scan shift at both
  corners. The planted reset fault at 6.25 ns (slow), calibrated on
  release 3.0's layout, no longer fails on the layouts of release 4.0
  and later and needs a new calibration. `make gatesim` stops before its summary when the scan
  log has no result line.
- Releases 4.0.1 and 4.0.2 (one RTL), the gated-against-open
  comparison (`make gating-compare`) differs in 3 of 36 runs (7 of 34
  in release 4.0) at
  a partition's own `row_data` while `row_valid` is low, after a reset
  that falls in a row read: the hub gates close one `clk_word` edge
  before the output register takes its idle value, so its upper half
  keeps an odd word, as the Interface's section 7 allows for a reset
  that cuts a read short. The block's ports and every SRAM write are
  equal in all runs.
- Release 4.0, the bench's corner-turn margin counts the first write of
  a row at edge 7, as release 3.0 made it, and prints 11; the margin of
  release 4.0's schedule is 15 edges (Specification, section 3.4). The
  bench's own count of `LOST` leaves out frames removed with the queue
  full; the runs that make them add them themselves.
- Mutant survivors at the top up to release 3.0.2: 95 (`ped_req` cut to one cycle) is
  caught by the project's handshake checker at the partitions' ports
  (`make check-handshake`), which sign-off's bench may not hold; up to
  release 2.1 sign-off counted it as a survivor, and on release 3.0's
  RTL it proves it equivalent at the block's ports (run 017); 30 and 104 are proved unable
  to change the design under assumptions that the specification states
  (`make prove-survivors`), and the proof of 30 is not shown to need its
  assumption that the partitions are in step; 97 (the core command
  copied while idle, hidden by the ring's frame timing after a ring
  reset) is caught by the run `late_request` from release 3.0.1 on,
  which reaches it only with `clk_core` slowed far below either grade
  for four cycles. Top 23 and partition 101, lost resets,
  are proved equal to the RTL for every reset that spans a `clk_core`
  edge (`make prove-mutants`), not for any reset. The handshake checker
  runs on the RTL only.
- Spare cells: the CI flow reaches placement only, so CI checks the
  spare items on the placed partition; the final layouts of both levels
  and the placed top are checked by `make signoff`. The groups' only
  inverters are `inv_4` (10.6 fF of input): in the trial, two of them
  in a lane register's D path slowed its weak `a22oi_1` driver by
  0.17 ns, so a join on a weak driver can cost more than the review's
  estimate. A joined net is at up to 8 loads after its join, so a
  second new load there needs one of the group's buffers. The list of
  used spare cells covers the top only; a change that used partition
  spares would need one of its own.
- Release 2.1: the router redraws every net whose pins change, so the
  two long decision nets gave the change Metal4, Metal5, Via3 and Via4
  masks that a change with short joins alone would not need. The four
  tail flops are in no scan chain, so they and the OR are untested by
  scan (6,070 of 6,074 scan flops in function use are chained). No
  SDC and no figure of the specification limits the clock network's
  slew; sign-off's clocks and electrical checks hold the clock pins to
  Liberty's limits, and the project's own clock slew check, which had
  nothing to judge, was taken out in release 3.0.
- The partition's setup slack fell from +0.804 to +0.602 ns against
  release 1.0, on reset recovery paths that the shift mode's hold
  repair pads; it stands at the target with OCV and uncertainty.
- The block's timing view is pessimistic by the block's clock
  reconvergence credit on the ADC, array and lane ports (0.20 to
  0.22 ns slow, 0.13 to 0.14 ns typical, 0.09 ns fast). The view check
  compares both sides under the view's standalone constraints, since
  the block's own SDC measures the mean clock over the partitions'
  registers when timed flat.
- After a ring reset, a new core request is kept from the end of an
  abandoned core action by timing, not by the handshake.
- The divider registers are simulated by the project's own model of
  their cell (run 004); the gate simulations rest on that model.
- Not run: an ATPG of the scan chains. The block carries no metal
  fill; the kit's density rules are read for information only (`make
  density`).
- Release 3.0 at 160 MHz: the margins are thin on four classes
  (pedestal writes from the core port +0.156 ns flat and +0.143 ns in
  the top's sign-off, table read +0.204, bank read +0.236, lane
  arithmetic +0.380 ns). The Specification, section 10.3, gives what
  each is made of and what a later change could buy without a cycle
  (1.6 ns of hold delay cells on the pedestal path, 0.17 to 0.23 ns of
  unused macro clock lead, a pair of `inv_1` in front of a bank read
  register that section 6.2 keeps free of logic); none was tried.
- The partition's reset window is met by a trunk of seven delay cells
  that the removal repair sized, not by a tree built to a delay target
  (5.59 ns slow against 5.99 ns, 1.68 ns fast against 1.42 ns). A
  metal-only change must keep it (Integration Notes, section 12.2). The
  project's trace of it reads recovery and removal 14 to 27 ps below
  sign-off's figures; the difference was not traced.
- Spare reach at 160 MHz: 65 of the partition's registers cannot take
  a join from their nearest group, and the list covers joins at a data
  input only, not taps on a register's output. It is made with
  sign-off's parasitics; the project's own extraction gives 63, so the
  comparison with the layouts runs only where sign-off has run, and the
  fault of the list shows its generator failing, not its comparison.
- Simulation with delays (run 019): the runs are short (a few rows,
  each reset, the ring, a swap, a reset sweep); the workload's long
  runs, the typical corner and the 160 MHz scan capture are not
  simulated with delays. The timing-check report names no pin, so a
  check excluded on a cell's data input also excuses the same check on
  its scan input. In the power-up reset no check is judged but recovery
  and removal at the pins that a synchronizer releases. The `held_word` exclusions rest on the handshake
  holding those words steady, which the bench's protocol checks judge,
  not the lists. The SDF fit narrows the SRAMs' byte-mask checks to
  writes, as the kit's model has them, and raises 320 address hold
  limits at the slow corner by up to 50 ps where the model cannot
  realize both edges' negative windows. SRAM words start at random
  values, as in the RTL runs, since the block reads words it never
  wrote and discards them. The plan's 0.5 ns slower table read stays
  inside the read's 0.745 ns margin on the SDF's delays at 6.25 ns and
  passes, so the planted fault uses the delay that static timing gives
  for a 0.2 ns failure (0.945 ns). At the shortest period less 0.2 ns,
  80 of the 472 endpoints that static timing lists are not reached by
  the short run.
- Power (release 3.0.2, run 020): sign-off counts no glitch power. The
  SRAM access energy that its duty weighting misses is added from the
  project's count as one mean figure per macro and window, for the
  clock pin only (sign-off's weighting counts 65% of a bank's access
  energy at the clock pin and 94% of the table's). The workload loads 32
  pedestal words a partition and draws random conversions, so the data
  registers change at about half their edges and the pedestal registers
  rarely. The idle window lies while an answered SWAP is still pending,
  and each readout window holds one acknowledged shadow write. The
  levers of the Specification, section 12.7, were estimates; release
  4.0 measured those it took (section 13.7).
- Sign-off's power check reads a hardened block's clock period from the
  copy that reports last in the bench, the bench's own fifth partition,
  which stood still in the top's workload, so the partition's power
  check failed with its four measured copies running at the signed-off
  period. The bench now keeps that copy clocked, reset and idle in the
  `workload` run, with its outputs checked quiet, and `make
  power-summary` checks the measured copy's own clock in every window.
  Sign-off takes a block's own power at the top only from a whole run
  that passed, so at the six extra points the top is given each
  partition's figure as its macro power, and the summary checks that
  it counted exactly that.
- The simulator's four-state run of the top bench's `workload` fails on
  the lanes from the first packet on, with 27,462 errors at seed 1 on
  release 3.0.2's RTL and on release 4.0's alike (the 19,011 recorded
  before were not reproduced). Neither cause lies in the RTL. The
  simulator keeps the last of two modules with one name, so the file
  order of the bench runs gives it the kit's divider flop instead of
  the bench's own model, and every `clk_word` and `clk_col` register
  then reads what `clk_core` launched on the same edge (`row_ready`
  rises one `clk_word` edge early, and `row_valid` never rises). With
  the bench's models last, 18,310 errors remain, from pedestal words
  that the workload never loads and that the kit's SRAM model starts
  unknown. The lane clips a negative difference to 0 whatever the
  pedestal, but not an unknown one. With the pedestal table filled at
  time 0 the run passes on both releases. `tools/README.rst` gives the
  runs. The four-state check `sim-xcheck` ran the kit's divider flop up
  to release 3.0.2 and runs the bench's own from release 4.0 on; the
  bench's runs are those of Verilator, as sign-off's.
- `make sim-xcheck-gates` binds a checker into every clock gate of the
  four-state bench and fails on an enable or test enable that is
  unknown at a rising clock edge after reset (`make
  check-xcheck-gates-fault` shows it failing). That bench starts no
  burst and writes no pedestal, so the gates inside the partitions see
  a clock edge only while the hubs hold them in reset, and their
  enables are judged on few edges. The checker lists a gate if its
  enable is unknown at the end of the run, and none is.
- The layouts move with small changes of the constraints (0.2 ns of
  `scan_in` budget moved the top's ECO-stage slack by 0.5 ns in a
  trial of run 017).

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and
calls it. It runs the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, the partition's flow through
placement with its own fault checks, the equivalence proof of the
synthesized and placed partition against the RTL, the early sign-off
run of each level and the floorplan check with its spare-cell items on
the placed partition, sign-off's bench at 6.25 ns and the bench at both
grades from three seeds, and the SRAM energy script's bad inputs. It
ends with a line that counts the steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS (with
the ECO stage after routing), runs the whole sign-off of
`roc_partition` and `roc_top` in the modes `func` (140 MHz), `func160`
(160 MHz) and `shift`, and then the project's own checks in all three
modes: insertion, skew, flat timing across the hierarchy, the hand-off
path report, the make-up of the tightest 160 MHz paths (`make
path-detail`), the partition's reset network against its window (`make
reset-network`), utilization, channels, outline, feed points, TopMetal2
spacing, the scan shift simulation, the stricter antenna deck, the
four-state check, the proofs of two reset mutants and of survivors 104
and 30, the bench with the handshake checker, the spare-cell items on
the placed and final layouts of both levels (`make check-spares`) and
the list of registers out of spare reach at 160 MHz against the
layouts (`make check-spare-reach`; `make spare-reach` writes it). `TIMING_MISSES=record` lets a layout with timing
misses after its ECO stage reach its GDS, with the misses written
beside the ECO report, for a first pass however dirty; by default such
a miss stops the flow. `SIGNOFF_FLAGS=--record` renews the recorded
figures (`runs/signoff.csv`). `make release` builds the hand-off views
of the three modes (`make views`), runs the sign-off command with
`--release` on both levels, checks the views against the block's flat
timing at the slow, typical and fast corners (`make check-views`) and
runs the power points (`make power-points`, below).
Release 3.0.1 adds to `make release` the comparison of the views with
release 3.0's (`make check-views-release`) and the simulations with
delays (`make gatesim`: SDF, exclusion lists, the short runs at both
periods and corners, the scan shift, and the calibrated failing runs).
`make signoff` and `make ci` run the bench at both grades from three
seeds (`make bench-grades`) and sign-off's bench at 6.25 ns (`make
signoff-bench160`). Release 3.0.2 takes the power and static drop of the main sign-off
runs at readout, in a window of the top bench's `workload` run, with the
partition measured there. `make power-points` runs six more points at
both levels (idle at 140 MHz and 160 MHz, readout at 160 MHz, readout at
the fast corner at both grades, idle at the slow corner), each a
sign-off run of the power and IR checks under a name of its own, then
checks them (`make power-summary`) and breaks them down (`make
power-points-breakdown`). `make power-breakdown` breaks a level's power
down by unit, cell role and register group from sign-off's power per
instance and activity, and stops on an instance that no rule places
(`make check-power-breakdown-fault`). `make macro-count` counts each
SRAM's clock edges in the readout window by the state of its enable,
write and read pins, and `scripts/macro_energy.py` prices them at the
kit's Liberty energies beside sign-off's duty weighting (`make
check-macro-energy-input` shows it stopping on bad inputs); `make
power-point-files` writes the point files of `signoff/power/` from
those counts and `make check-power-points`, in `make signoff`, compares
them with the committed ones. `make images` draws release 3.0's pictures, and `python3
scripts/path_classes.py build/checks/path_report.tsv` gives the worst
path of each class by mode from the path report. Each stage is redone
only when the content of its inputs changes; `build/` holds every
result and is never committed.

The project needs the machine's `signoff` command (version 1.6d), the
in-house synthesis, layout, simulation and equivalence tools, OpenROAD,
OpenSTA, KLayout, Verilator, SymbiYosys and the IHP SG13G2 kit in
`$PDK_ROOT`. `tools/` names the tools, their versions and the step that
each one runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, spare-cell map, registers out of spare reach at 160 MHz, power tables of release 3.0.2 (`doc/power/`), pictures |
| `rtl/` | SystemVerilog: `lib/` wrappers, `partition/`, `top/` |
| `model/`, `tb/` | reference model, self-checking testbenches, handshake checker, SRAM access counter, mutant and survivor proofs |
| `constraints/` | SDC by level and mode (`func`, `func160`, `shift`) |
| `flow/` | Tcl flow library (spare groups among it), the setup, floorplan, clock, route and ECO scripts of each level, the view writer and the list of release 1.0's critical registers |
| `scripts/` | the project's own checks, views, pictures and GDS merge |
| `signoff/` | sign-off configuration, locked limits, the power points (`signoff/power/`, generated) and the pending list |
| `tests/` | bad inputs and fault builds that show each own check failing |
| `verif/` | checkers bound into the RTL from outside the locked bench (`verif/xstate/`: clock-gate enables after reset) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the in-house tools |
