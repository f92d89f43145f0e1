Runs of ordos_eq
================

1. Runs
-------

Runs 1 to 4 were made with ``make place``, runs 5 to 7 with ``make cts`` and
run 9 with ``make route``. Run 8 is timed by sign-off with its own
extraction, run 9 by the flow's extraction at nominal RC, and run 10 is a
whole ``make signoff`` on the layout of run 9. Run 11 is the frozen RTL
through ``make views`` and ``make signoff``, timed by sign-off. Run 12 stopped
at global routing, with the slack of its tree stage listed, and runs 13 and
14 are closure runs through ``make signoff``, run 14 from an empty build
folder. Run 15 is run 14's database through the last repair stage,
``5_4_fix``, and one whole ``make signoff SIGNOFF_FLAGS=--record``. Run 16 is
ECO 1 on run 15's layout, through ``make eco`` and
``make eco-signoff SIGNOFF_FLAGS=--record``; its slack is that of the final
stage, after 1.0's last repair stage ran on the ECO's result. Run 17 is
ECO 2 on run 16's layout, through ``make eco2`` and ``signoff run`` on
``signoff/ordos_eq_eco2.toml``; its margin stage stopped at +0.019 ns, and
its database was taken on through the last repair and final stages to be
measured (``power_recovery.rst``). Run 18 is run 17's build with the
margin stage in two rounds, through ``make eco2`` and
``make eco2-judge SIGNOFF_FLAGS=--record``, and is release 1.2.
Slack is the worst setup slack at the slow corner (1.08 V, 125 C), with ideal
clocks up to placement and propagated clocks from the tree on, from each
stage's own report. Hold is the worst hold slack over the three corners, and
DRC counts the router's markers. Area is the standard-cell and macro area
that ``report_design_area`` gives. Rows ``eco (1)`` and ``eco (2)`` are run 22
after the first and second rounds of the post-route repair stage; the TNS of
the first is the endpoint TNS that the second round's repair read at its
start, and the third round stopped before it reported one. Rows ``eco (1)``
and ``fix (1)`` of run 23 are after the ECO stage's one round and after the
first round of the derivative's last repair stage, whose second round
stopped on a tool error; their TNS was not reported. Run 24 is run 23's
build folder through ``make compact`` (only the last repair stage and the
stages after it ran again) and ``make compact-signoff
SIGNOFF_FLAGS=--record``, and is release 2.0; its rows ``fix (1)`` and
``fix (2)`` are after the last repair's first two rounds, and its sign-off
row after the third round and the final stage, with sign-off's setup and
hold. Run 25 is release 2.0 rebuilt from an empty build folder in a clone,
through ``make compact`` and ``make compact-signoff SIGNOFF_FLAGS=--record``
(``compact.rst``, section 5.3); its stage databases equal run 24's, and its
row is sign-off's. Run 26 is the same in one ``make compact-signoff
SIGNOFF_FLAGS=--record`` on ca6478b from an empty build folder (section 5.4).
Run 27 is release 2.1's spare stage on a scratch copy of run 24's global
placement, with sign-off's logic and early checks on a copy with one group;
its row is the stage's report with all 72 groups. Run 28 is release 2.1,
``make spare-grt`` and then ``make spare`` in the main build folder; its
global route stage ran twice (the first stopped on its incremental route),
and its last repair stage three times: row ``fix (1) a`` is the first
attempt's first round, ``fix (2) b`` the second attempt's second round, and
``fix (1) c`` and ``fix (2) c`` the two rounds of the third, which runs the
stage as committed, from their goals lines (``compact_spare.rst``, sections 2.6 to
2.8). Runs 29 to 32 were made on a replaced machine, each in a clean clone
with an empty build folder (``crossing_eco.rst``). Run 29 is release 2.0
rebuilt by ``make compact``; its rows ``fix (1)`` to ``fix (3)`` are the
goals lines of the last repair stage's three rounds, and its ``sign-off``
row is ``make compact-judge`` on it without ``--record``. Run 30 is release
2.0.1, the crossing ECO on run 29, through ``make compact-eco`` and ``make
compact-eco-signoff SIGNOFF_FLAGS=--record``. Run 31 is releases 1.0 to 1.2
rebuilt by ``make eco2``, and its row is ECO 2's final stage report. Run 32
is release 1.3, the crossing ECO on run 31, through ``make eco3`` and
``make eco3-signoff SIGNOFF_FLAGS=--record``.

The runs are listed below.

===  =====================  =========  ========  ========  =========  ========  ===  ==========  =============
Run  Record                 Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Decision loop
===  =====================  =========  ========  ========  =========  ========  ===  ==========  =============
1    first_placement.rst    placement  -1.41     -9.69     --         --        --   1,908,943   -0.05 ns
2    first_placement.rst    placement  -0.22     -3.13     --         --        --   1,889,509   +0.02 ns
3    first_placement.rst    placement  -0.25     -3.05     --         --        --   1,889,814   +0.02 ns
4    first_placement.rst    placement  -0.60     -9.05     --         --        --   1,778,386   +0.01 ns
5    clock_tree.rst         tree       -2.91     --        -1.26      --        --   --          -0.44 ns
6    clock_tree.rst         tree       -1.94     -89.09    +0.09      --        --   1,867,757   -0.41 ns
7    clock_tree.rst         tree       -0.49     -4.52     +0.05      --        --   1,908,998   -0.29 ns
8    first_signoff.rst      sign-off   -3.21     -52.43    -0.061     0         --   --          see record
9    post_route_repair.rst  eco        -0.65     -4.65     +0.032     0         0    1,913,260   -0.23 ns
10   eco_signoff.rst        sign-off   -0.85     -16.19    -0.0002    0         --   --          -0.46 ns
11   frozen_rtl.rst         sign-off   -1.99     -28.46    +0.033     0         0    1,991,931   +0.09 ns
12   closure.rst            grt        -0.42     -2.88     +0.040     836       --   1,979,023   +0.23 ns
13   closure.rst            sign-off   -0.35     -1.91     +0.038     0         0    1,974,066   +0.17 ns
14   closure.rst            sign-off   -0.04     -0.04     +0.043     0         0    1,974,530   +0.21 ns
15   closure.rst            sign-off   +0.025    0.00      +0.043     0         0    1,974,581   +0.21 ns
16   eco_step.rst           sign-off   +0.052    0.00      +0.042     0         0    1,975,701   +0.21 ns
17   power_recovery.rst     sign-off   +0.019    0.00      +0.041     0         0    1,938,992   +0.25 ns
18   power_recovery.rst     sign-off   +0.065    0.00      +0.041     0         0    1,940,091   +0.25 ns
19   compact.rst            grt        -0.779    -69.17    +0.035     0         --   1,953,159   -0.17 ns
20   compact.rst            grt        -1.18     -66.22    +0.040     0         --   --          -0.26 ns
21   compact.rst            route      -1.003    -31.81    -0.285     0         0    1,932,369   -0.20 ns
22   compact.rst            route      -0.819    -41.85    -0.215     0         0    1,933,864   -0.05 ns
22   compact.rst            eco (1)    -0.888    -15.0     +0.025     0         0    --          +0.15 ns
22   compact.rst            eco (2)    -1.098    --        +0.022     0         0    --          +0.15 ns
23   compact.rst            grt        -0.506    -15.43    +0.021     0         --   1,943,120   +0.11 ns
23   compact.rst            route      -0.871    -19.93    -0.250     0         0    1,943,190   +0.10 ns
23   compact.rst            eco (1)    -1.059    --        +0.006     0         0    --          +0.30 ns
23   compact.rst            fix (1)    -0.022    --        +0.003     0         0    --          +0.30 ns
24   compact.rst            fix (1)    -0.033    --        +0.051     0         0    --          +0.34 ns
24   compact.rst            fix (2)    +0.038    --        +0.035     0         0    --          +0.34 ns
24   compact.rst            sign-off   +0.051    0.00      +0.061     0         0    1,952,723   +0.34 ns
25   compact.rst            sign-off   +0.051    0.00      +0.061     0         0    1,952,723   +0.34 ns
26   compact.rst            sign-off   +0.051    0.00      +0.061     0         0    1,952,723   +0.34 ns
27   compact_spare.rst      global     -0.77     -13.79    --         --        --   1,894,196   --
28   compact_spare.rst      placement  -0.24     -0.31     --         --        --   1,895,450   +0.32 ns
28   compact_spare.rst      tree       -0.410    -1.02     +0.040     --        --   1,954,412   +0.12 ns
28   compact_spare.rst      grt        -0.651    -18.95    -0.072     0         --   1,969,167   +0.04 ns
28   compact_spare.rst      route      -0.859    -9.95     -0.393     0         0    1,969,232   -0.08 ns
28   compact_spare.rst      eco (1)    -0.709    -5.47     +0.001     0         0    1,972,683   +0.19 ns
28   compact_spare.rst      fix (1) a  -0.584    -7.10     +0.029     0         0    1,983,327   +0.12 ns
28   compact_spare.rst      fix (2) b  -0.225    -0.58     +0.051     0         0    1,977,540   +0.36 ns
28   compact_spare.rst      fix (1) c  +0.005    --        +0.047     0         0    --          +0.22 ns
28   compact_spare.rst      fix (2) c  +0.052    --        +0.057     0         0    --          +0.27 ns
29   crossing_eco.rst       fix (1)    -0.036    --        +0.052     0         0    --          +0.35 ns
29   crossing_eco.rst       fix (2)    +0.040    --        +0.043     0         0    --          +0.34 ns
29   crossing_eco.rst       fix (3)    +0.053    --        +0.060     0         0    --          +0.34 ns
29   crossing_eco.rst       sign-off   +0.054    0.00      +0.060     0         0    1,952,705   +0.340 ns
30   crossing_eco.rst       sign-off   +0.054    0.00      +0.060     0         0    1,952,723   +0.343 ns
31   crossing_eco.rst       final      +0.065    --        +0.041     0         0    --          +0.255 ns
32   crossing_eco.rst       sign-off   +0.065    0.00      +0.042     0         0    1,940,109   +0.254 ns
===  =====================  =========  ========  ========  =========  ========  ===  ==========  =============