Runs
====

Each row is a flow run of one level. Timing is at the slow corner in the functional mode.
Up to run 6 it is placed timing with ideal clocks and hold before any repair, and overflow
comes from a trial global route of the placed level. From run 7 on, clocks are propagated
through the built tree, timing is on the global route's estimate or on extracted wires as the
stage reached gives it, and hold is the worst of both corners after repair. Area is the
standard-cell area after detailed placement. A commit written "after X" is the working tree
that followed commit X.

====  ===========  ===========================  ===================  ==========  ============  ==========  =========  ============
run   level        stage reached                commit               WNS (ns)    TNS (ns)      hold (ns)   overflow   area (um2)
====  ===========  ===========================  ===================  ==========  ============  ==========  =========  ============
1     tdi_slice    synthesis                    8097bd5              none        none          none        none       253,581
2     surcoat_tdi  detailed placement           uncommitted RTL      not kept    not kept      not kept    118,815    not kept
3     tdi_slice    detailed placement           cc45068              +0.272      0             -0.744      0          343,524
4     surcoat_tdi  detailed placement           cc45068              +0.080      0             -0.747      0          not kept
5     tdi_slice    detailed placement           8097bd5              +0.272      0             -0.744      0          343,524
6     surcoat_tdi  detailed placement           8097bd5              +0.035      0             -0.747      0          412,016
7     tdi_slice    clock tree (4_cts)           after f9f55aa        -0.013      -0.035        +0.099      none       not kept
8     tdi_slice    detailed route (5_2)         after f9f55aa        not kept    not kept      not kept    0          not kept
9     tdi_slice    final, extracted (6_final)   after f9f55aa        +1.443      0             -0.015      0          not kept
10    surcoat_tdi  clock tree (4_cts)           after f9f55aa        -0.023      -0.030        +0.199      none       not kept
11    surcoat_tdi  global route, failed         after f9f55aa        none        none          none        26         not kept
12    tdi_slice    sign-off of run 9's layout   after f9f55aa        -0.009      -0.009        met         0          not kept
13    surcoat_tdi  global route of run 10       after 3681ce2        none        none          none        0          not kept
14    tdi_slice    final, first ECO stage       after 3681ce2        -4.084      -145.831      +0.067      0          not kept
15    tdi_slice    final, ECO as committed      after 3681ce2        -1.609      -29.000       +0.070      0          not kept
16    surcoat_tdi  global route, repaired       after 3681ce2        -1.277      -5.915        -0.015      0          not kept
17    tdi_slice    final (6_final)              52a09f0              +0.710      0             +0.032      0          not kept
18    surcoat_tdi  global route at 4:1, failed  after bad1dfc        none        none          none        272        not kept
19    surcoat_tdi  final (6_final) at 3.85:1    52a09f0              -0.398      -3.757        -0.203      0          not kept
20    tdi_slice    whole sign-off of run 17     52a09f0              met         0             met         0          not kept
21    surcoat_tdi  whole sign-off of run 19     52a09f0              -0.398      -1.887        -0.254      0          not kept
22    tdi_slice    final, ECO with diodes on    after 09c5f53        -1.153      -22.582       +0.026      0          not kept
23    tdi_slice    final (6_final)              e093f35              +0.438      0             +0.026      0          444,523
24    surcoat_tdi  final (6_final)              679138c              -1.450      -13.565       -0.085      0          595,116
25    tdi_slice    whole sign-off of run 23     7ce1e41              met         0             met         0          444,523
26    surcoat_tdi  whole sign-off of run 24     679138c              -1.450      -13.640       -0.091      0          595,116
27    surcoat_tdi  ECO trial on run 24, failed  after 679138c        none        none          none        none       not kept
28    surcoat_tdi  final, two-session ECO       4b174d0              -1.337      -76.597       -0.040      0          not kept
29    surcoat_tdi  whole sign-off of run 28     4b174d0              -1.337      -76.84        -0.045      0          not kept
30    surcoat_tdi  final (6_final)              15734b5              -1.214      -5.407        -0.028      0          590,317
31    tdi_slice    whole sign-off of run 23     9a951bc              met         0             met         0          444,523
32    surcoat_tdi  grid, IR, equiv, rtl of 30   after 15734b5        none        none          none        none       590,317
33    surcoat_tdi  ECO, stopped                 ba8ca32              not kept    not kept      not kept    0          not kept
34    surcoat_tdi  final (6_final)              2c2b746              -1.058      -2.445        +0.038      0          596,517
35    surcoat_tdi  whole sign-off of run 34     after 2c2b746        -1.058      -2.446        -0.022      0          596,517
36    surcoat_tdi  whole sign-off, recorded     after 2c2b746        -1.058      -2.446        -0.022      0          596,517
37    tdi_slice    final, clean checkout        c2b10f1              +0.498      0             +0.025      0          444,566
38    surcoat_tdi  final, clean checkout        c2b10f1              -0.813      -1.670        -0.288      0          608,570
39    tdi_slice    whole sign-off of run 37     c2b10f1              met         0             met         0          444,566
40    surcoat_tdi  whole sign-off of run 38     c2b10f1              -0.813      -1.671        -0.339      0          608,570
41    surcoat_tdi  patch trial on run 34        after c2b10f1        -0.036      -0.070        +0.036      0          608,296
42    surcoat_tdi  final, patch on run 34       3266d83              +0.137      0             +0.005      0          609,753
43    surcoat_tdi  final, patch on run 38       8c2631a              -1.100      -7.701        +0.052      0          613,797
44    surcoat_tdi  final, patch on run 38       731b4f6              -0.382      -1.499        +0.059      0          613,843
45    surcoat_tdi  final, third patch round     c8b90ac              -0.192      -0.275        +0.059      0          614,018
46    tdi_slice    whole sign-off of run 37     731b4f6              met         0             met         0          444,566
47    surcoat_tdi  whole sign-off of run 42     after 3266d83        +0.161      0             +0.024      0          609,753
48    surcoat_tdi  whole sign-off of run 45     c8b90ac              -0.192      -0.275        +0.044      0          614,018
49    surcoat_tdi  sign-off of run 45, stopped  ca7f6ea              not run     not run       not run     0          614,018
50    surcoat_tdi  bench, gatesim of run 45     3317aff              none        none          none        none       614,018
51    surcoat_tdi  final, last ECO on run 45    9b6d998              +0.128      0             +0.059      0          614,256
52    tdi_slice    whole sign-off of run 37     3317aff              met         0             met         0          444,566
53    surcoat_tdi  final, clock-leaf trial      after 9b6d998        +0.062      0             -0.008      0          not kept
54    surcoat_tdi  whole sign-off of run 51     a45124d              +0.188      0             +0.044      0          614,256
55    tdi_slice    final, clean checkout        9b6d998              +0.438      0             +0.026      0          444,522
56    surcoat_tdi  ECO, stopped (GRT-0116)      9b6d998              -1.357      -31.244       -0.153      0          not kept
57    surcoat_tdi  final, clean, from the ECO   9f59dc7              +0.083      0             +0.061      0          611,170
58    tdi_slice    whole sign-off of run 55     dc0d42a              +0.393      0             +0.029      0          444,523
59    surcoat_tdi  final, patch with new heads  3ad71e3              +0.114      0             +0.078      0          611,282
60    surcoat_tdi  whole sign-off of run 59     9d959f1              +0.114      0             +0.067      0          611,282
61    tdi_slice    4_cts, 5_2 again, DEF diff   dc0d42a              as run 55   as run 55     as run 55   0          not kept
62    surcoat_tdi  4_cts to 5_2 again, diff     ee6eb56              not timed   not timed     not timed   0          not kept
63    tdi_slice    whole sign-off of run 55     fc2ecc6              +0.393      0             +0.029      0          444,523
64    both         gatesim, seven start states  fc2ecc6              none        none          none        none       as 55, 59
65    surcoat_tdi  new tree, stopped, crashed   b8b7bf7              -0.924      -20.022       -0.048      0          not kept
66    both         MBIST, TAP on final nets     9744c29              none        none          none        none       as 55, 59
67    surcoat_tdi  final, designed clock tree   e13569c              +0.189      0             +0.105      0          573,467
68    surcoat_tdi  run 67 again, DEF diff       e13569c              as run 67   as run 67     as run 67   0          573,467
69    surcoat_tdi  whole sign-off of run 67     after 9b42e36        +0.189      0             +0.083      0          573,467
70    tdi_slice    final, clean checkout        4b44baa              +0.474      0             +0.027      0          not kept
71    tdi_slice    run 70 again, side by side   4b44baa              +0.469      0             +0.029      0          not kept
72    tdi_slice    final, release run           304d296              +0.438      0             +0.029      0          444,523
73    surcoat_tdi  final, release run           304d296              +0.138      0             +0.108      0          572,365
74    tdi_slice    sign-off of run 72, release  304d296              +0.393      0             +0.029      0          444,523
75    surcoat_tdi  sign-off of run 73, release  304d296              +0.138      0             +0.085      0          572,365
76    both         runs 72, 73 again, compared  304d296              as 72, 73   as 72, 73     as 72, 73   0          as 72, 73
77    both         sign-off of run 76           304d296              as 74, 75   0             as 74, 75   0          as 72, 73
78    tdi_slice    clock tree (4_cts), trials   after b75152b        not kept    not kept      not kept    none       not kept
79    tdi_slice    final, extracted (6_final)   f6abcde              +0.736      0             +0.035      0          396,686
80    tdi_slice    final, leaves within 0.2 ns  after f6abcde        +0.753      0             +0.041      0          393,124
81    surcoat_tdi  clock tree (4_cts), trial    5dd4c63              -0.073      -0.073        +0.140      none       not kept
82    surcoat_tdi  clock tree (4_cts), trial    1387d7a              +0.022      0             +0.140      none       475,255
83    surcoat_tdi  global route, 0.3 ns margin  after 1387d7a        -7.970      -12.299       -0.030      0          not kept
84    surcoat_tdi  global route, diodes first   after 1387d7a        none        none          none        failed     not kept
85    tdi_slice    final, release run           1387d7a              +0.672      0             +0.039      0          not kept
86    surcoat_tdi  ECO (5_3), stopped           1387d7a              -7.406      -31.099       -0.013      0          not kept
87    tdi_slice    sign-off of run 85, stopped  1387d7a              met         0             met         0          not kept
88    tdi_slice    final, release run           42f014d              +0.590      0             +0.069      0          not kept
89    tdi_slice    final, release run           8f3838c              +0.662      0             +0.070      0          392,994
90    surcoat_tdi  final, release run           8f3838c              +0.203      0             +0.097      0          not read
91    tdi_slice    sign-off of run 89           8f3838c              +0.716      0             +0.070      0          392,994
92    surcoat_tdi  sign-off of run 90, probe    8f3838c              +0.203      0             +0.087      not run    not read
93    surcoat_tdi  run 90's last ECO again      4a716a9              +0.203      0             +0.063      0          not read
94    tdi_slice    final, release run           2822226              +0.662      0             +0.070      0          392,994
95    surcoat_tdi  final, release run           2822226              +0.203      0             +0.063      0          504,684
96    tdi_slice    sign-off of run 94, release  2822226              +0.716      0             +0.070      0          392,994
97    surcoat_tdi  sign-off of run 95, release  2822226              +0.203      0             +0.078      0          504,684
98    surcoat_tdi  flat timing, views check     after 2822226        as 97       0             as 97       0          as 95
99    tdi_slice    final, release 1.1           cfd3c3e              +0.576      0             +0.077      0          392,961
100   surcoat_tdi  final, release 1.1           cfd3c3e              +0.235      0             +0.088      0          504,311
101   tdi_slice    sign-off of run 99, release  cfd3c3e              +0.708      0             +0.077      0          392,961
102   surcoat_tdi  sign-off, run 100, release   cfd3c3e              +0.235      0             +0.111      0          504,311
103   tdi_slice    placed timing of run 99      cfd3c3e              +0.851      0             -0.698      not run    not read
104   surcoat_tdi  placed timing of run 100     cfd3c3e              +0.063      0             -0.698      not run    not read
105   tdi_slice    sign-off, 1.0 rebuilt        b75152b              +0.430      0             +0.027      0          444,566
106   surcoat_tdi  sign-off, 1.0 rebuilt        b75152b              +0.287      0             +0.077      0          573,590
107   surcoat_tdi  ECO patch, stopped           after 7261c01        not timed   not timed     not timed   0          not read
108   surcoat_tdi  ECO repair, stopped          after 7261c01        -2.808      -2.808        +0.123      0          not read
109   surcoat_tdi  ECO repair, stopped          after 7261c01        -6.346      -6.421        +0.128      0          not read
110   surcoat_tdi  ECO final, quick sign-off    after a9bfa68        +0.235      0             +0.128      0          not read
111   surcoat_tdi  ECO placed, stopped          after a9bfa68        -1.352      -2.145        -0.292      not run    not read
112   surcoat_tdi  ECO placed, stopped          after a9bfa68        +0.007      0             -0.465      not run    not read
113   surcoat_tdi  ECO final, quick sign-off    5844e8f              +0.216      0             +0.128      0          507,533
114   surcoat_tdi  ECO sign-off of run 113      ab7fd46              +0.216      0             +0.122      0          507,533
115   tdi_slice    release run, stopped         a9bfa68              +0.708      0             +0.077      0          392,961
116   surcoat_tdi  ECO patch, stopped           after 9945e97        not timed   not timed     not timed   not run    not read
117   surcoat_tdi  ECO final, median places     after 9945e97        +0.235      0             +0.128      0          507,234
118   surcoat_tdi  ECO sign-off of 117, part    after 9945e97        +0.234      0             +0.120      0          507,234
119   tdi_slice    final, release 1.2           ae8d276              +0.576      0             +0.077      0          392,961
120   surcoat_tdi  final, frozen top, 1.2       ae8d276              +0.235      0             +0.088      0          504,311
121   tdi_slice    sign-off of 119, release     ae8d276              +0.708      0             +0.077      0          392,961
122   surcoat_tdi  sign-off of 120              c15c343              +0.235      0             +0.111      0          504,311
123   surcoat_tdi  ECO final, release 1.2       c15c343              +0.235      0             +0.128      0          507,234
124   surcoat_tdi  ECO sign-off, release        c15c343              +0.234      0             +0.120      0          507,234
125   tdi_slice    final at 8.695 ns, trial     18d0f40              +0.067      0             +0.076      0          not read    
126   surcoat_tdi  routed at 8.695, trial       18d0f40              -2.340      -37.938       -0.090      0          not read    
127   surcoat_tdi  placed, all regions          6dc772b              -2.991      not read      not read    not run    not read    
128   tdi_slice    final and sign-off           70a998f              +0.149      0             +0.079      0          392,175     
129   surcoat_tdi  clock tree (4_cts)           70a998f              -1.369      -60.629       +0.114      none       not read    
130   surcoat_tdi  clock tree, failed           833bd4a              none        none          none        none       not read    
131   surcoat_tdi  clock tree (4_cts)           f2c2c9e              -0.005      -0.005        +0.135      none       not read    
132   both         release run, stopped         48a8f31              +0.149      0             +0.079      not done   392,175     
133   surcoat_tdi  clock tree (4_cts)           fbcd519              +0.009      0             not read    none       not read    
134   tdi_slice    final                        c68cf36              +0.149      0             +0.079      0          not read
135   surcoat_tdi  global route, stopped        c68cf36              +0.009      0             +0.132      not clear  not read
136   tdi_slice    final, release run           d5f39de              +0.209      0             +0.059      0          not read
137   surcoat_tdi  global route, stopped        d5f39de              -0.866      not read      not read    not clear  not read
138   surcoat_tdi  global route, stopped        24033a2              -0.422      -1.0          +0.140      26 gcells  not read
139   tdi_slice    final, as run 136            e4fbe6b              +0.209      0             +0.059      0          395,403
140   tdi_slice    sign-off of 139, drc failed  e4fbe6b              +0.248      0             +0.059      0          395,403
141   surcoat_tdi  global route, stopped        e4fbe6b              -0.325      -0.325        +0.091      0          not read
142   surcoat_tdi  final                        b64f374              +0.165      0             +0.072      0          546,782
143   surcoat_tdi  sign-off of 142, failed      ca66139              +0.165      0             +0.074      0          546,782
144   tdi_slice    sign-off of 139, recorded    7f201c5              +0.248      0             +0.059      0          395,403
145   surcoat_tdi  sign-off of 142, recorded    7f201c5              +0.165      0             +0.074      0          546,782
146   both         own checks of 139 and 142    7f201c5              +0.165      0             +0.045      0          not read
147   tdi_slice    final, block diodes          21af117              +0.028      0             +0.053      0          not read
148   tdi_slice    sign-off of 147, elec. fail  21af117              +0.082      0             +0.053      0          405,030
149   surcoat_tdi  ECO, stopped                 21af117              -0.721      -3.706        -0.059      0          not read
150   tdi_slice    final, from its ECO          40d2c87              -0.005      -0.005        +0.053      0          404,970
151   tdi_slice    sign-off of 150, recorded    40d2c87              +0.050      0             +0.053      0          404,970
152   surcoat_tdi  final                        40d2c87              +0.173      0             +0.064      0          not read
153   surcoat_tdi  sign-off of 152, recorded    40d2c87              +0.173      0             +0.063      0          554,420
154   both         own checks, clock fail       40d2c87              not run     not run       not run     0          not read
155   surcoat_tdi  final, from its last ECO     13bae4a              +0.173      0             +0.064      0          not read
156   surcoat_tdi  sign-off of 155, recorded    13bae4a              +0.173      0             +0.063      0          554,459
157   both         own checks of 150 and 155    13bae4a              +0.173      0             +0.048      0          not read
====  ===========  ===========================  ===================  ==========  ============  ==========  =========  ============

From run 23 on, the area column is the standard-cell area of the final level (clock trees,
hold and repair cells in). Run 27 ran the top's ECO in a scratch folder with a second
repair on the placement estimate, and stopped in that repair (``r13_partition_closed.rst``).
From run 30 on, the area leaves out antenna diodes and fill. Run 31 signed off the partition's
layout of run 23 again, with the top's new RTL in its bench; the partition's own netlist did
not change. Run 32 ran sign-off's grid and IR checks, and its equiv and rtl checks with the
partitions' scan inputs held, on run 30's layout. Run 33 was stopped in its ECO once the second
session's global route had shown the cost of the diodes (``r15_top_control_copies_and_grid.rst``).

Run 78 is the partition's clock tree stage under several tree settings, one at a time, judged on
placement parasitics (``r21_clock_tree_power.rst``). Run 80 is run 79 with
``CLOCK_LEAF_TOLERANCE=0.2``. Runs 83 and 84 were stopped after the global route. Runs 85 to 87
and 88 were release runs stopped on the partition's electrical faults, run 92 is sign-off's
slack, electrical, clocks, antenna and power checks on run 90's layout, which failed electrical,
and the release run of runs 89 to 92 was stopped there. Run 93 ran the top's last ECO and final
stage again on run 90's patched level, with the repair of those faults. Runs 94 to 97 are
``make release`` on a clean checkout of commit 2822226: both levels signed off and passed the
release bars, and the project's views check failed. Run 98 is flat timing and the views check
again on that build, with the check that compares the hold of port paths and of register paths
apart (``r21_clock_tree_power.rst``). Runs 99 to 102 are release 1.1, ``make release`` on a clean
checkout of commit cfd3c3e: run 99 the partition's flow, run 100 the top's, runs 101 and 102
their sign-off, recorded and then at the release bars. Runs 103 and 104 are placed timing with
ideal clocks (``make timing-LEVEL``) on release 1.1's placement, which is identical to that of
runs 94 and 95 by checksum. Runs 105 and 106 are ``make signoff`` on a clean checkout of release
1.0's commit b75152b, built beside runs 99 to 102; their figures are compared with release 1.0's
record by sign-off's record check, which passes.

Runs 107 to 113 are the ECO of release 1.2 on run 100's routed top, in the working tree named,
each stopped or judged where its row says (``r22_line_count_eco.rst``). Runs 108 and 109 read
the slack before their repair, and runs 111 and 112 on the placement estimate. Run 114 is the
ECO's sign-off of run 113's layout, recorded with ``--record``. Run 115 is ``make release`` on a
clean checkout of commit a9bfa68, stopped during the partition's run at the release bars because
it could not end within the session. Its checkout was moved forward to ab7fd46 before the ECO
stage, which it did not reach. Its partition signed off (``SIGNOFF PASS tdi_slice: 29 passed``)
and its frozen top equals run 100's by checksum.

Runs 116 to 118 ran in working trees after commit 9945e97, each on a copy of release 1.1's
routed top from run 100, to mend run 113's slower frozen path (``r22_line_count_eco.rst``):
run 116 with a wider spacing on the ECO's long nets, stopped in its first detailed route, and
run 117 with the copied gates at the median place of the cells that they join, whose slack is
the repair's own report. Run 118 is sign-off of run 117's layout in that tree, which held no
sign-off run of the partition, so its levels, lvs and power figures and its drc, stopped by
the machine's memory limit, are not judged there. Runs 119 to 124 are release 1.2, ``make
release`` on a clean checkout of commit ae8d276 with ``build/`` empty, moved forward to commit
c15c343 (run 117's placement, and the mutant proofs' engine) during the top's patch stage,
before the ECO stage: run 119 the partition's flow and run 120 the frozen top's, identical to
runs 99 and 100 by checksum, runs 121 and 122 their sign-off, run 123 the ECO, identical to
run 117 by checksum, and run 124 the ECO'd top's sign-off, recorded and then at the release
bars. The ECO's stage was started by hand with its own make target (``make eco-surcoat_tdi
FLOW_THREADS=4``, the command and thread count of the release recipe) while the recipe waited
for the partition's sign-off, and the recipe then found it up to date.

Runs 125 to 133 are the 115 MHz grade's trial and its first fixes (``r23_speed_grade.rst``).
Runs 134 to 146 are in ``r24_core_reset_and_top_route.rst``. Runs 134 and 135 ran the grade at
commit c68cf36, and run 135 stopped in the top's global route. Runs 136 and 137 were a release
run on a clean checkout of commit d5f39de, stopped in the top's global route; run 136's
partition sign-off was started and stopped with it. Run 138 was a release run on a clean
checkout of commit 24033a2 with run 136's partition stages, whose keys are equal, and stopped
in the top's global route. Run 139 is the partition's flow at commit e4fbe6b from its global
route on, identical to run 136 by checksum at the detailed route and final stages, and run 140
its sign-off, recorded with ``--record`` in ``make signoff``, which failed drc alone: the extra
rules' deck extra4 had not finished after 180 minutes. Run 141 is the top at e4fbe6b, stopped in
its global route. Run 142 is the top at commit b64f374 from synthesis, whose placed database
equals run 141's by checksum. Its first sign-off was stopped on an unlisted crossing, and run 143
is its sign-off at commit ca66139, recorded, which failed drc, lvs and levels for causes outside
the design. Run 144 is the partition's sign-off of run 139's layout again at commit 7f201c5,
with the kit's main DRC rules, recorded, in ``build/signoff/tdi_slice.r2`` beside run 143. Run
145 is the top's sign-off of run 142's layout again at commit 7f201c5, recorded. Run 146 is the
project's own checks of the final layouts of runs 139 and 142 beside run 145, with flat timing
across the hierarchy in its WNS and hold columns.

Runs 147 to 157 are in ``r25_block_diodes.rst``. Run 147 is the partition from synthesis at
commit 21af117 with a diode at every hardened block pin, on an empty ``build/``; its placed
level gives the placed timing of run 146 again. Run 148 is its sign-off, recorded, which failed
electrical. Run 149 is the top on run 147's views, stopped in its ECO. Run 150 is the partition
at commit 40d2c87 from its ECO, run 151 its sign-off, run 152 the top from its clock tree on
run 150's views and run 153 its sign-off, both recorded. Run 154 is the project's own checks of
the final layouts of runs 150 and 152, whose top clock report failed; flat timing was not run
on them. Run 155 is the top from its last ECO at commit 13bae4a on run 152's patched database,
run 156 its sign-off, recorded, and run 157 the project's own checks of the final layouts of
runs 150 and 155, with flat timing across the hierarchy in its WNS and hold columns. From run
147 on, the area column includes the diodes at the hardened block pins, about 9,000 um2 in the
partition. The flow's WNS of run 150 is its own report's at the slow corner; sign-off read
+0.050 ns on the same layout.

Runs 70 and 71 were clean checkouts of the same commit, built side by side. Their partitions
differed from the clock tree on, and both were stopped in the top's detailed route once the
cause was found (``r20_repeatable_stages_and_release.rst``). Run 76 is the second clean
checkout beside the release run, whose databases equal runs 72 and 73 at every stage.

Runs 7 to 11 used the flow stages committed right after f9f55aa, with a setting comment
that changed every stage key since, so they rebuild from synthesis. The DRC column of run
9 is the router's: 0 violations after detailed routing (6,053 before the last pass).
Run 9's final slack and hold were timed without wire parasitics, which the flow's final
stage then failed to hand to the timer (``r09_routed_timing.rst``); sign-off's figures for
that layout are run 12's.

Records of the runs that decided something:

- ``r01_first_synthesis.rst``: cell counts at queue depths 2, 4 and 8, and why the depth
  stays at 4 (the partition harness, runs 1, 5 and 6).
- ``r02_top_congestion.rst``: the top's overflow from gain buffering (run 2).
- ``r03_placed_timing.rst``: placed timing in every mode and the worst paths (runs 5, 6).
- ``r04_mutants_yosys_reading.rst``: the mutant check's reading of the RTL.
- ``r05_slot_table_sweep.rst``: the empty drain round found by a partition sweep.
- ``r06_line_protocol_model.rst``: the START fault found by the line protocol model.
- ``r07_channel_width.rst``: partition channels over 30 um, found by the floorplan check.
- ``r08_first_route.rst``: the first clock trees, the routed partition and the top's
  overflow (runs 7 to 11).
- ``r09_routed_timing.rst``: the flow's timer without wires, the ECO stage, and the three
  RTL paths that the routed levels showed (runs 12 to 16).
- ``r10_power_workload.rst``: the heavier power workload, the march (run 12's layout, and the top on
  run 19's).
- ``r11_top_route.rst``: the top's strip height and the long enables of cloned clock gates
  (runs 18 and 19).
- ``r12_whole_signoff.rst``: the whole sign-off runs of both levels (runs 20 and 21).
- ``r13_partition_closed.rst``: the partition's ECO and sign-off, the top's ring domain in
  test mode, the top's ECO on ideal new nets, and the cell counts (runs 22 to 27).
- ``r14_top_eco_two_sessions.rst``: the top's ECO in two sessions, and what it left open
  (runs 28 and 29).
- ``r15_top_control_copies_and_grid.rst``: a copy of the interpolator control beside each
  interpolator, the top's new grid, fitted wire estimates and the equivalence holds (runs 30
  to 36).
- ``r16_top_patch_and_clean_rebuild.rst``: ``make signoff`` from a clean checkout, the top's
  patch on its extracted routed level, and the sign-off runs that followed (runs 37 to 48).
- ``r17_last_eco_and_power_on.rst``: the bench's power-on and the gate-level runs from one
  start state, the top's last ECO stage, a trial on the late clock leaves, and the sign-off
  and clean rebuild that followed (runs 49 to 57).
- ``r18_chain_heads_and_clean_signoff.rst``: chain heads near the mean clock arrival, the
  whole sign-off of both levels on the clean rebuild, the chain flush in chain order, and
  which stages rebuild exactly (runs 58 to 62).
- ``r19_designed_top_clock_tree.rst``: the partition's die-area goal, the top's own clock tree,
  two identical runs of the top, its sign-off, gate-level runs from random start states, MBIST
  and the TAP on the final netlists, and the mutant proofs (runs 63 to 69).
- ``r20_repeatable_stages_and_release.rst``: the fast corner's parasitics, why two clean
  checkouts differed and the fix, the release run from a clean checkout with a second clean
  rebuild beside it, and top mutant 21 (runs 70 to 77).
- ``r21_clock_tree_power.rst``: where release 1.0's power went, the clock trees designed for
  power at both levels, the hold margin, two trials on the top's global route, the release
  runs of 1.1, the stricter antenna probe of the new top, the views check, release 1.1 and the
  rebuild of release 1.0 (runs 78 to 106).
- ``r22_line_count_eco.rst``: the ECO of release 1.2 on release 1.1's routed top, its
  development, sign-off, the release run that was stopped, the median placement that
  restored the frozen path, and release 1.2 (runs 107 to 124).
- ``r23_speed_grade.rst``: the 115 MHz grade's trial at 8.695 ns, its path classes, the RTL and
  flow fixes at their causes, and the intakes' regions that overflowed the top's global route
  (runs 125 to 133).
- ``r24_core_reset_and_top_route.rst``: why the top's global route overflowed, the two core
  reset mends and their tests, the TAP's reset path and the full global route after the
  repairs, and the layouts of both levels signed off again (runs 134 to 146).
- ``r25_block_diodes.rst``: the antenna faults inside the SRAMs that sign-off did not see, a
  diode at every hardened block pin, the antenna check on the GDS, the ECO's buffer that broke
  a capacitance limit, the top's clock leaves over the clock report's slew limit, and both
  levels signed off again (runs 147 to 157).

The placed pictures in ``images/`` are of runs 5 and 6. The final layout and clock pictures
are of release 1.1, runs 99 and 100 (``make images``). The clock pictures ending in ``_1_0`` are
of release 1.0's layouts, runs 72 and 73. ``surcoat_tdi_final_r155.png`` and
``surcoat_tdi_layout_r155.png`` are of run 155's final top, and ``tdi_slice_layout_r150.png`` of
run 150's final partition (``make image-readme image-layout-surcoat_tdi image-layout-tdi_slice``).

``signoff.csv`` holds the main figures of the partition's sign-off in run 151 and the top's in
run 156, each written by ``signoff run --record``, not by a release run. The picture
``images/surcoat_tdi_eco.png`` is the ECO's region on run 117's layout, which run 123's equals
(``make eco-image``).
