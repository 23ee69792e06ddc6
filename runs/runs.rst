Runs
====

One row per run of the flow. Times are at the slow corner (1.08 V, 125 C) with 5% OCV and
0.2 ns setup uncertainty unless a row says otherwise. Records of runs that decided something
are in this folder.

===  ========  =============  ========  ========  =========  ========  ===  ==========  ==================
run  commit    stage          WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (mm2)  record
===  ========  =============  ========  ========  =========  ========  ===  ==========  ==================
S1   503b555   synthesis      -0.80 *   n/a       n/a        n/a       n/a  3.60        synthesis_size.rst
S2   503b555   synthesis      +0.01 *   n/a       n/a        n/a       n/a  2.71        synthesis_size.rst
L1   4f7227c   placement      +0.354    0.000     -0.339 †   n/a       n/a  n/r         first_route.rst
L1   4f7227c   clock tree     +0.200    0.000     +0.098     n/a       n/a  n/r         first_route.rst
L1   4f7227c   global route   -0.581    -5.085    -0.171     0         n/a  n/r         first_route.rst
L1   4f7227c   sign-off       -0.653    -13.667   +0.007     0         0    4.16        first_route.rst
L2   4f7227c+  routed repair  -0.086 ‡  -0.223    +0.107     0         0    n/r         extraction.rst
L3   4f7227c+  routed repair  -0.408 ‡  -14.377   +0.089     0         0    n/r         extraction.rst
L4   83e38bd-  routed repair  -0.479    -2.629    +0.096     0         0    4.15        extraction.rst
L5   83e38bd   placement      +0.443    0.000     -0.342 †   n/a       n/a  4.09        closure.rst
L5   83e38bd   clock tree     +0.005    0.000     +0.100     n/a       n/a  4.17        closure.rst
L5   83e38bd   global route   -0.631    -3.558    -0.083     0         n/a  4.17        closure.rst
L5   83e38bd   routed         +0.036    0.000     +0.086     0         0    4.17        closure.rst
L6   6de9b84-  routed         -0.285    -1.972    +0.112     0         0    n/r         closure.rst
L7   a7d5440   routed         +0.071    0.000     +0.112     0         0    n/r         closure.rst
L8   a7d5440   placement      +0.441    0.000     -0.301 †   n/a       n/a  4.11        rtl_freeze.rst
L9   0b4b54f   placement      +0.438    0.000     -0.316 †   n/a       n/a  4.11        rtl_freeze.rst
L9   0b4b54f   clock tree     +0.510    0.000     +0.097     n/a       n/a  n/r         signoff_run.rst
L9   0b4b54f   global route   -0.101    -0.263    -0.019     0         n/a  n/r         signoff_run.rst
L9   0b4b54f   routed         +0.207    0.000     +0.109     0         0    4.20        signoff_run.rst
F1   83e38bd   sign-off       -0.374    -1.844    n/r        0         0    4.17        signoff_run.rst
F2   0b4b54f   sign-off       +0.208    0.000     +0.113     0         0    4.20        signoff_run.rst
G1   2b1d364   gatesim        n/a       n/a       n/a        n/a       n/a  n/a         signoff_run.rst
F3   853dbcf   sign-off       +0.208    0.000     +0.113     0         0    4.20        signoff_run.rst
L10  0a3759e+  placement      +0.402    0.000     -0.393 †   n/a       n/a  3.08        two_slices.rst
L11  0a3759e+  routed         -0.282    -0.453    +0.064     n/r       0    3.14        two_slices.rst
L12  0a3759e+  routed         +0.280    0.000     +0.060     n/r       0    3.14        two_slices.rst
L13  0a3759e+  routed         -0.214    -0.695    +0.098     n/r       0    3.13        two_slices.rst
L14  0a3759e+  routed         -0.285    -0.926    +0.092     n/r       0    3.13        two_slices.rst
L15  b1c7f5e-  routed         -0.077    -0.077    +0.082     n/r       0    3.13        two_slices.rst
L16  b1c7f5e   routed         +0.095    0.000     +0.081     n/r       0    3.13        two_slices.rst
L17  11b2e8f-  routed         -1.796    -1.796    +0.066     n/r       0    3.13        two_slices.rst
L18  11b2e8f   clock tree     +0.332    0.000     +0.100     n/a       n/a  3.14        two_slices.rst
L18  11b2e8f   global route   -0.922    -7.161    +0.074     2         n/a  3.14        two_slices.rst
L18  11b2e8f   routed         +0.294    0.000     +0.107     2         0    3.14        two_slices.rst
F4   01f53b9   sign-off       +0.294    0.000     +0.107     2         0    3.14        signoff_run.rst
R1   b6b7313   release        +0.294    0.000     +0.107     2         0    3.14        release_1.0.rst
L19  b6b7313+  global route   +0.140    0.000     +0.178     0         n/a  n/r         correlation.rst
L19  b6b7313+  routed ‖       -0.160    -1.125    +0.260     0         0    n/r         correlation.rst
L20  b6b7313+  global route   +0.056    0.000     +0.231     0         n/a  n/r         correlation.rst
L20  b6b7313+  routed ‖       +0.028    0.000     +0.244     0         0    n/r         correlation.rst
L21  7d2deb2   placement      +0.239    0.000     -0.417 †   n/a       n/a  n/r         correlation.rst
L21  7d2deb2   clock tree     +0.321    0.000     +0.101     n/a       n/a  n/r         correlation.rst
L21  7d2deb2   global route   -3.069    -6.626    -0.033     0         n/a  n/r         correlation.rst
L21  7d2deb2   routed         +0.059    0.000     +0.107     0         0    3.17        correlation.rst
F5   04908fb   sign-off       +0.061    0.000     +0.107     0         0    3.17        release_1.1.rst
R2   435309c   release        +0.061    0.000     +0.107     0         0    3.17        release_1.1.rst
D1   1a6868a+  placement      +0.139    0.000     n/r †      n/a       n/a  4.19        four_slices.rst
D2   1a6868a+  global route   -1.945    -15.063   +0.022     0         n/a  n/r         four_slices.rst
D3   1a6868a+  global route   +0.142    0.000     +0.042     0         n/a  n/r         four_slices.rst
D4   1a6868a+  routed         +0.217    0.000     +0.109     0         0    n/r         four_slices.rst
D5   1a6868a+  routed         +0.063    0.000     +0.112     0         0    n/r         four_slices.rst
D5n  1a6868a+  routed         +0.194    0.000     +0.112     0         0    n/r         four_slices.rst
D6   1a6868a+  routed         +0.294    0.000     +0.109     0         0    n/r         four_slices.rst
D7   1a6868a+  routed         +0.163    0.000     +0.105     0         0    n/r         four_slices.rst
D8   1a6868a+  routed         +0.213    0.000     +0.106     0         0    n/r         four_slices.rst
D9   ee7644f   clock tree     +0.322    0.000     +0.100     n/a       n/a  n/r         four_slices.rst
D9   ee7644f   global route   +0.022    0.000     +0.014     0         n/a  n/r         four_slices.rst
D9   ee7644f   routed         +0.099    0.000     +0.106     0         0    4.24        four_slices.rst
F6   ee7644f   sign-off       +0.100    0.000     +0.106     0         0    4.24        four_slices.rst
F7   ee7644f   sign-off       +0.100    0.000     +0.106     0         0    4.24        four_slices.rst
R3   69cc301   release        +0.061    0.000     +0.107     0         0    3.17        release_1.2.rst
R4   69cc301   release        +0.100    0.000     +0.106     0         0    4.24        release_1.2.rst
L22  ff688b5   global route   -0.941    -7.597    +0.006     0         n/a  n/r         setup_margin.rst
L22  ff688b5   routed         +0.039    0.000     +0.094     0         0    3.17        setup_margin.rst
D10  ff688b5   global route   +0.152    0.000     -0.059     0         n/a  n/r         setup_margin.rst
D10  ff688b5   routed         +0.182    0.000     +0.110     0         0    4.26        setup_margin.rst
L23  dc42c51-  routed         n/r §     n/r       n/r        0         0    n/r         setup_margin.rst
D11  dc42c51-  routed         n/r §     n/r       n/r        0         0    n/r         setup_margin.rst
L24  bc3b90f   global route   -0.231    -0.708    -0.236     0         n/a  n/r         setup_margin.rst
L24  bc3b90f   routed ‖       +0.220    0.000     -0.197     0         0    n/r         setup_margin.rst
L24  bc3b90f   routed         +0.303    0.000     +0.111     0         0    3.20        setup_margin.rst
D12  bc3b90f   global route   +0.093    0.000     +0.032     0         n/a  n/r         setup_margin.rst
D12  bc3b90f   routed ‖       +0.257    0.000     +0.006     0         0    n/r         setup_margin.rst
D12  bc3b90f   routed         +0.310    0.000     +0.110     0         0    4.27        setup_margin.rst
F8   bc3b90f   sign-off       +0.303    0.000     +0.111     0         0    3.20        release_1.4.rst
F9   bc3b90f   sign-off       +0.309    0.000     +0.110     0         0    4.27        release_1.4.rst
CT2  bc3b90f+  global route   +0.091    0.000     +0.171 #   0         n/a  n/r         handoff_closure.rst
L25  ce4b90a+  routed         +0.074    0.000     n/r        0         0    n/r         handoff_closure.rst
L26  ce4b90a+  routed         +0.301    0.000     +0.109     0         0    3.20        handoff_closure.rst
L27  ec8d3b5-  global route   +0.057    0.000     -0.011     0         n/a  n/r         handoff_closure.rst
L27  ec8d3b5-  routed ‖       +0.026    0.000     -0.058     0         0    n/r         handoff_closure.rst
L27  ec8d3b5-  routed         +0.368    0.000     +0.103     0         0    3.20        handoff_closure.rst
L28  ec8d3b5   routed         +0.409    0.000     +0.103     0         0    3.20        handoff_closure.rst
D14  ce4b90a+  routed         +0.308    0.000     +0.112     0         0    4.28        handoff_closure.rst
D15  ce4b90a+  routed         +0.357    0.000     +0.092     0         0    4.28        handoff_closure.rst
D16  ec8d3b5-  global route   +0.010    0.000     -0.040     0         n/a  n/r         handoff_closure.rst
D16  ec8d3b5-  routed ‖       +0.160    0.000     -0.011     0         0    n/r         handoff_closure.rst
D17  ec8d3b5-  routed         +0.354    0.000     +0.068     0         0    4.28        handoff_closure.rst
D18  ec8d3b5   routed         +0.429    0.000     +0.069     0         0    4.28        handoff_closure.rst
L29  0cc0120   global route   +0.063    0.000     +0.032     0         n/a  n/r         release_1.5.rst
L29  0cc0120   routed         +0.413    0.000     +0.107     0         0    3.24        release_1.5.rst
D19  0cc0120   global route   +0.225    0.000     +0.034     0         n/a  n/r         release_1.5.rst
D19  0cc0120   routed         +0.399    0.000     +0.100     0         0    4.36        release_1.5.rst
F10  83e41e9   sign-off       +0.413    0.000     +0.107     0         0    3.24        release_1.5.rst
D20  ace3290   metal fill ¶   +0.306    0.000     +0.085     0         0    4.36        release_1.5.rst
F11  ace3290   sign-off       +0.400    0.000     +0.101     0         0    4.36        release_1.5.rst
===  ========  =============  ========  ========  =========  ========  ===  ==========  ==================

\* synthesis estimate of the layout. S1 is ``NUM_SLICES = 4``, S2 ``NUM_SLICES = 2``. Runs up to
F3 are four-slice layouts, L10 to L21 two-slice layouts, and D1 to D9 layouts of the four-slice
derivative ``hsdpcch4`` (F6 and F7 its sign-off runs, R4 its release run; R3 is the block's). F8
and F9 are the release runs of release 1.4 on L24 and D12, F10 and F11 those of release 1.5 on
L29 and D20.

¶ D19's routed database with its metal fill drawn again (Metal3 also in the pin margins), timed
by the flow's final timing with the fill as ground; without fill it reads D19's +0.399 and
+0.100 ns.

† ideal clocks, before hold repair. Hold is the worst of both corners, setup is at slow.

‡ timed on the router's own extraction, which proved optimistic (extraction.rst).

§ L23 and D11 (the flow of dc42c51 without its register move) were extracted with a copy of the
platform's rules file that a make rule had scaled in place, so none of their figures stands
(setup_margin.rst, Run L23).

‖ extracted, before the routed repair, at the slow corner; hold at slow. L19 and L20 start from
the clock tree of L18, with the global-route changes of 7d2deb2 (L19 without the via
resistance). From L24 on the hold of this row is at fast.

\# hold at slow. CT2 is the global routing stage of the flow after release 1.4 run on L24's clock
tree, with the tree evened out on the global routes (setup -0.231 ns and hold -0.051 ns before).
L25 evened the SRAM branch out as well and lost the SRAMs' lead (void). ``ec8d3b5-`` is that
commit with the tree repair inline in the global routing script, and with the routed repair at
0.35 ns and without its slew repair after hold buffers. L28 and D18 reuse the stages of L27 and
D16 up to the routed repair, which differ from ec8d3b5 only in where the tree repair's command
stands. D17's fill read a grounded-fill SPEF of D16 and was built again (its routed row stands).

Area is that of cells and macros, n/r where the run's database was not kept. Overflow counts tracks beyond the real capacity of a gcell
edge. Global routing also reports edges over the capacity that its layer adjustments leave
(6,400 to 6,700 tracks on about 3,400 edges up to L8, 2,602 tracks on 1,182 edges in L9 on
the larger core), all of which have free tracks. DRC
is the router's count. A commit with ``+`` carries changes that were tried and not committed as
they stood, ``83e38bd-`` is that commit without its placement and clock tree margins and
its repair hook, and ``6de9b84-`` that commit without the lane change of 5d99b82. From L6 on,
routed slack is read with the corners' capacitance spread (closure.rst). Each layout run took 4 to 9 minutes on eight threads.
