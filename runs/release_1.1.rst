Release 1.1
===========

Release 1.1 is commit 435309c: the two-slice block of run L21, with spare cells for metal-only
fixes, global-route estimates that follow the extracted layout, proofs for the two surviving
mutants, and Liberty views that state their corners. The RTL and the outline are those of
release 1.0. Every run below started from a clean clone of that commit with an empty build
folder, beside the folder of the locked limits, so the lock check compared them. The flow gave
the same ``final.def`` as the working build that sign-off run F5 signed off (md5
efc00fa717b87e6d865e047e9697c122).

make signoff
------------

``make signoff`` rebuilt the block from synthesis to GDS, ran ``signoff run
signoff/hsdpcch.toml`` and then the project's own checks, in 38 minutes on
eight threads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  electrical   19 of 19 items passed, 238 s
    PASS  slack        36 of 36 items passed, 245 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 320 s
    PASS  clocks       16 of 16 items passed, 470 s
    PASS  routing      6 of 6 items passed, 814 s
    PASS  power        4 of 4 items passed, 881 s
    PASS  gatesim      20 of 20 items passed, 986 s
    PASS  rtl          7 of 7 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  lvs          11 of 11 items passed, 1115 s
    PASS  drc          3 of 3 items passed, 1173 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 64 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsdpcch: 31 passed; not applicable: frozen, rebuilt, levels

The own checks that followed::

    pass  (check-floorplan) scan_chains: eight chains ..., 187 spare flops, 0 of them chained
    PASS check-reset-x: rtl, synthesized netlist, layout netlist
    PASS check-scan-shift: chains traced in the netlist, shift simulation
    PASS  no TopMetal2: no shape on layer 134 in 346 cells
    PASS  utilization: 65.04% of the core (target 63 +/- 5)
    PASS  grid current density: worst 0.1430 of the limit, VDD on Metal1
    PASS  register displacement: 6730 of 6730 (100.00%) ..., 7_dplace.def
    PASS  register displacement: 6729 of 6730 (99.99%) ..., final.def
    PASS  grid current density and drop at the feed points: worst 0.1427 of the limit,
          VDD on Metal1, worst drop 0.0852%

``make handoff`` then built and read back the hand-off views in the same clone in 2 minutes
(``PASS  hand-off check of build/hsdpcch/handoff``): all 164 budgeted pins within their port
budgets at both corners, the smallest slack 0.181 ns (``scan_in[1]`` hold, fast). The views now
include the spare list, ``spare_cells.txt``, and the Liberty headers name their corners::

    comment : "fast corner: standard cells at 1.32 V and -40 C, SRAM arcs at 1.32 V and -55 C, no OCV derate";
    nom_temperature : -40;

The kit's extra DRC rules
-------------------------

``make check-drc-extra`` runs sign-off's drc from ``signoff/hsdpcch_drc.toml``, which sets
``extra_rules = true``, outside CI. It ran 862 of the kit's KLayout rules (590 without the extra
ones) on the GDS of L21 in the working build, whose DEF the release rebuilt byte for byte, in 71
minutes, at most 6.9 GB::

    PASS  drc          3 of 3 items passed, 4254 s
    SIGNOFF PARTIAL hsdpcch_drc (not signed off): 1 passed; not run: ...

No rule was broken, so no rule is listed in ``signoff/pending``. The same deck on the GDS of
release 1.0 also found no marker (4282 s). The kit's density rules were not run, because the
block carries no metal fill, which the chip adds. The same target in the clean clone of the
release, on its own GDS, ran the same 862 rules with no marker (``PASS  drc  3 of 3 items passed,
4358 s``).

DRC, LVS and the SRAMs' insides are as in release 1.0: the macros are black boxes.

signoff run --release
---------------------

``signoff run signoff/hsdpcch.toml --release`` ran in the same clone on the build of ``make
signoff``, in 47 minutes. A release run also plants the two grid faults, each of which runs
power and ir in its copies::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 53 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 374 s
    PASS  clocks       16 of 16 items passed, 439 s
    PASS  power        4 of 4 items passed, 749 s
    PASS  routing      6 of 6 items passed, 846 s
    PASS  gatesim      20 of 20 items passed, 926 s
    PASS  rtl          7 of 7 items passed, 984 s
    PASS  ir           2 of 2 items passed, 985 s
    PASS  lvs          11 of 11 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1252 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1528 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsdpcch: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the figures of ``runs/signoff.csv``, renewed by ``signoff run
--record`` on L21 (sign-off run F5) once setup slack had moved. The three rows of
``signoff/pending`` are the project's own items, not keys of the command's checks, so none of
them keeps the release open.

CI (``bash .ci/run``, test command ``make ci``) passed on a clean clone of 435309c in 15
minutes with an empty HOME.

Figures
-------

==================================  =====================  =====================
Figure                              release 1.0            release 1.1
==================================  =====================  =====================
cells after synthesis               102,583                102,583
cells routed, without fill          119,813                121,498
spare cells                         none                   2,431 in 187 groups
                                                           (2.00%)
utilization, routed                 64.29%                 65.04%
setup, func, slow                   +0.294 ns              +0.061 ns
setup, func, typical and fast       +1.543, +2.084 ns      +1.528, +2.080 ns
hold, func, slow, typical, fast     +0.346, +0.195,        +0.338, +0.208,
                                    +0.107 ns              +0.107 ns
setup, shift, slow                  +2.880 ns              +3.151 ns
hold, shift, fast                   +0.107 ns              +0.107 ns
global route against sign-off       -0.922 / +0.294 ns     -3.069 / +0.061 ns
extracted, before routed repair     -0.355 ns              +0.027 ns
power on the workload               69.1 mW                69.6 mW
static drop, fed along the straps   0.089%                 0.084%
static drop, chip feed              0.093%                 0.085%
grid current, worst                 0.161 of the limit     0.143 of the limit
displacement, placed and routed     100%, 99.97%           100%, 99.99%
DRC with the extra rules            not run                0 markers, 862 rules
clear_cycles (goal)                 2,085 (2,200)          2,085 (2,200)
latencies                           26 and 59 cycles       26 and 59 cycles
coverage, lines and branches        99.4%, 98.9%           99.4%, 98.9%
mutants, all and control            28 of 30, 20 of 20     28 of 30, 20 of 20,
                                                           survivors proved
==================================  =====================  =====================

The setup margin fell with the spare cells, which displace cells of the combine scheduler, whose
paths now bind (``runs/correlation.rst``). The global-route reading of L21 is set by a few hub
nets whose global routes detour round the north inner tier, while the extracted layout met
setup before the routed repair.

Not run or still open
---------------------

* The code tables (pending rows ``codes-harq-ack`` and ``codes-cqi-basis``): codebook mode 3
  and CQI types 1 and 2 rest on tables that could not be checked against the specification.
* Two surviving mutants (row ``mutant-survivors``), now proved to change no output from reset
  (``make prove-mutants``, outside CI). The proofs assume identical inputs to both copies and
  do not model metastability (``tests/formal/README.rst``).
* The setup margin of +0.061 ns, the hub nets that detour at global route, and the routed repair
  that decides before its changes are rerouted (``runs/correlation.rst``).
* The metal-only procedure of ``doc/integration.rst`` has not been carried out on the block.
* Not run: the kit's density rules, the inside of the SRAM macros, glitch power, and 173 of
  55,473 points of the rtl check, which rest on random cycles.
