Runs
====

One row for each run that decided something. Setup slack is at the slow
corner and hold slack at the fast corner, both in ps. TNS is summed over
endpoints, in ns. Area is OpenROAD's design area (standard cells and
memories) in um2. Overflow is in global-route edges and DRC counts the
router's markers. A commit marked with * ran with back-end scripts that were
not committed yet. The record of each run is named in the note.

========== ======== =============== ==== ====== ==== ======== === ====== ==========================================================
run        commit   stage           WNS  TNS    hold overflow DRC area   note
========== ======== =============== ==== ====== ==== ======== === ====== ==========================================================
cts-early  8eba0a6* tree, no repair -826 -1,919 -50  n/a      n/a 23,607 tree on the trial's global placement, back_end_trial3.rst
run1       8eba0a6* tree, repair    -247 -724   n/a  n/a      n/a n/a    stopped after 1,260 setup passes, back_end_trial3.rst
grjudge    ac63c71* global route    n/a  n/a    n/a  not 0    n/a 23,607 not cleared in 50 extra iterations, back_end_trial3.rst
skew1      1b9293b* tree, no repair -816 -1,888 -50  n/a      n/a 23,486 smaller sink clusters, wider spread, back_end_trial3.rst
mech       ac63c71* finish, GDS     n/a  n/a    n/a  n/a      n/a 23,607 script check on an unrouted database, back_end_trial3.rst
place1     1b9293b* tree, no repair -395 -695   -41  n/a      n/a 24,548 tree on the first full-size placement, back_end_trial3.rst
synth3     e2d3f56  synthesis       n/a  n/a    n/a  n/a      n/a 22,040 90,292 cells at three lanes, synthesis.rst
trial3     e2d3f56  placement       -747 n/a    n/a  n/a      n/a 23,649 scan_en timed, -1,498 in the flow, back_end_trial3.rst
place_1    8eba0a6  placement       -377 -608   n/a  n/a      n/a 24,243 flow of 1b9293b, func mode at SS, place_1.rst
place_1P   8eba0a6  placement       -369 -585   n/a  n/a      n/a 24,243 flow-mode figures, up to 10,000 repair passes, no change
place_2    d4dbcbd  placement       -199 -273   n/a  n/a      n/a 24,581 replicated selects and commit, place_2.rst
cts_2      73081d5  tree, repair    -174 -288   n/a  n/a      n/a n/a    stopped in setup repair after 1,540 passes, cts_2.rst
place_lvt  d4dbcbd* placement       -259 -295   n/a  n/a      n/a 24,545 RTL of place_2, logic mapped to LVT only, place_lvt.rst
treetrial  d4dbcbd* tree, hold      -270 -357   +11  n/a      n/a n/a    place_2 with the tree, no setup repair, 10,633 hold buffers, route_trial.rst
gr_diag    d4dbcbd* global route    n/a  n/a    n/a  24,914   n/a n/a    the same tree, no extra iterations, route_trial.rst
fence      a798516  placement       -479 n/a    n/a  n/a      n/a n/a    cache control fenced, placer crashed after repair, place_fence.rst
pass_1     f5259e4  placement       -65  -41    n/a  n/a      n/a 23,918 first full pass, functional mode, pass_1.rst
pass_1     f5259e4  tree, hold      -72  -37    +5   n/a      n/a n/a    12,377 hold buffers, pass_1.rst
pass_1     f5259e4  global route    -154 -96    +3   21,996   n/a n/a    no repair on route parasitics, pass_1.rst
pass_1     f5259e4  sign-off        -162 -147   -5   21,996   48k 25,358 one routing pass, SIGNOFF FAIL, pass_1.rst
place3b    f19e0f7  placement       -192 -222   n/a  18,319   n/a 24,091 func mode, flow of the first pass on a new machine, place_3.rst
place3d    f19e0f7* placement       -170 -217   n/a  15,287   n/a 24,179 global placement density 0.48, place_3.rst
place3s    f19e0f7* placement       -83  -56    n/a  18,019   n/a 24,145 band 20 um at 30% under the memory row, place_3.rst
tree3a     3f0f6f9  tree, hold      -91  -76    +6   23,317   n/a 25,235 default tree on place3s, flow constraints, overflow of its global route, 6,799 hold buffers, tree_3.rst
tree3b     3f0f6f9* tree, hold      -49  -18    +9   21,934   n/a n/a    -no_obstruction_aware on place3s, as tree3a, 6,209 hold buffers, tree_3.rst
nochan     595f4a3  placement       -80  -57    n/a  19,512   n/a n/a    pass_2 netlist, band without channel blockages, place_3.rst
d45c       6fa7437* placement       -165 -226   n/a  1,506    n/a n/a    channel blockages, band, density 0.45, place_3.rst
pinstrip   595f4a3* placement       -97  -103   n/a  10,092   n/a n/a    strips 6 um at 20% on the pin edges instead of channel blockages, place_3.rst
pass_2     f5259e4  placement       -174 -159   n/a  1,674    n/a 24,108 second full pass, func mode, channel blockages and band, pass_2.rst
pass_2     f5259e4  tree, hold      -191 -161   +6   n/a      n/a 25,153 flow constraints, 6,455 hold buffers, skew 117 ps estimated, pass_2.rst
pass_2     f5259e4  global route    -234 -210   +10  3,109    n/a n/a    repair on route parasitics, flow constraints, pass_2.rst
pass_2     f5259e4  detailed route  n/a  n/a    n/a  3,109    9   n/a    six passes in 1 h 47 min, pass_2.rst
pass_2     f5259e4  sign-off        -211 -176   -7   3,109    9   25,218 SIGNOFF FAIL, 19 checks pass, own checks pass, pass_2.rst
place4     84971e9  placement       -37  -7     n/a  2,860    n/a 24,049 two-bank request skid, func mode, same placement as pass_4, place_4.rst
sdfh       84971e9* placement       -39  -5     n/a  2,899    n/a n/a    scan flops sized by repair, from place4's global placement, place_4.rst
pass_3     228d8b2  placement       -122 -121   n/a  1,457    n/a 23,943 third full pass, RTL of pass_2, func mode, pass_3.rst
pass_3     228d8b2  tree, hold      -99  -40    +10  n/a      n/a 24,972 flow constraints, 6,353 hold buffers, skew 112 ps estimated, pass_3.rst
pass_3     228d8b2  global route    -129 -70    +10  3,023    n/a n/a    repair on route parasitics, flow constraints, pass_3.rst
pass_3     228d8b2  detailed route  n/a  n/a    n/a  3,023    10  25,098 six passes in 1 h 51 min beside pass_4's route, pass_3.rst
pass_3     228d8b2  sign-off        -117 -55    -0.1 3,023    10  n/a    SIGNOFF FAIL, 24 checks pass (DRC, IR, LVS clean), own checks pass, 286 min, pass_3.rst
pass_4     84971e9  placement       -37  -7     n/a  2,860    n/a 24,049 fourth full pass, two-bank skid, func mode, pass_4.rst
pass_4     84971e9  tree, hold      -57  -4     +10  n/a      n/a 25,035 flow constraints, 6,067 hold buffers, skew 112 ps estimated, pass_4.rst
pass_4     84971e9  global route    -75  -5     +10  4,350    n/a n/a    repair on route parasitics, flow constraints, pass_4.rst
pass_4     84971e9  detailed route  n/a  n/a    n/a  4,350    60  n/a    five passes in 2 h 6 min beside pass_3's route, markers in one spot, pass_4.rst
pass_4     84971e9  sign-off        -65  -1.7   -10  4,350    60  n/a    SIGNOFF FAIL, 24 checks pass (DRC, IR clean), own checks pass, 280 min, pass_4.rst
gr1        8909481* global route    n/a  n/a    n/a  7        n/a n/a    50 extra iterations on pass_4's tree, 48 min on 4 threads, route_5.rst
eco4       08c1926* post-route rep. -33  -0.5   +5.4 n/a      n/a n/a    pass_4's routed block, slew 18 -> 0, 492 cells to SLVT, eco_2.rst
gr5        87df22b  global route    n/a  n/a    n/a  0        n/a n/a    pass_4's tree, up to 100 iterations, 83 min; repair stalled, stopped, route_5.rst
tagcmp     2cdef39  unit synthesis  n/a  n/a    n/a  n/a      n/a n/a    tag compare before the bypass select, 653 -> 548 ps, tag_compare.rst
mutproof   ede260f  formal          n/a  n/a    n/a  n/a      n/a n/a    surviving control mutant equal at the ports, mutant_equivalence.rst
gr5b       9199464  global route    n/a  n/a    n/a  0        n/a n/a    same, repair without iterations stalled again, stopped, route_5.rst
place5     b94034c  placement       -34  -3.5   n/a  n/a      n/a 24,042 tag compare change, func mode, flow WNS -32.0, tag_compare.rst
eco4b      0bc8aa1* post-route rep. -33  -0.5   +5.4 n/a      n/a n/a    cells held, 348 nets, 5,536 router markers, not converged, eco_2.rst
inval1     d1df133  unit synthesis  n/a  n/a    n/a  n/a      n/a n/a    one-hot invalidation wake-up, 680 -> 585 ps, inval_onehot.rst
pass_5     c3fa6c3  tree, hold      -35  -2.9   +13  n/a      n/a n/a    place5's placement, flow constraints, route_6.rst
pass_5     c3fa6c3  global route    -48  -2.4   +10  3,274    n/a n/a    after repair; 100 extra iterations then 0 overflow at -444, hold -38, route_6.rst
grv1       c3fa6c3* global route    -545 -232   -41  0        n/a n/a    same with 30% critical nets, route_6.rst
grv2       c3fa6c3* global route    -45  -2.0   +7   3,405    n/a n/a    same without extra iterations, guides of the flow since 68c5c31, route_6.rst
place6     d1df133  placement       -49  -10.5  n/a  1,864    n/a n/a    one-hot wake-up, func mode, flow WNS -42.3, inval_onehot.rst
place6     d1df133  tree, hold      -24  -1.1   +12  n/a      n/a n/a    flow constraints, inval_onehot.rst
place6     68c5c31  global route    -35  -1.2   +10  3,633    n/a n/a    one-hot wake-up, repair, no extra iterations, inval_onehot.rst
pbuf       d300a75  placement       -42  -6.2   n/a  n/a      n/a n/a    place6's global placement with output port buffers, flow mode, 485 buffers within 11.4 um of their pins
pass_5     68c5c31  detailed route  n/a  n/a    n/a  3,405    0   n/a    grv2's guides, six passes in 1 h 49 min, clock layers 122 pieces, pass_5.rst
pass_5     d300a75  post-route rep. -43  n/a    +5.0 n/a      n/a n/a    extracted: -54.4 -> -43.1 ps, hold +6.6, slew 17 -> 0, 201 cells, 383 nets to route, pass_5.rst
gr30       e576b63  global route    -51  -1.1   +10  3,613    n/a n/a    place6's tree, slew aimed 30% inside: 1,126 buffers, skid broadcast to memory enables -50.5, pass_5.rst
pass_5     d300a75  post-route rte  n/a  n/a    n/a  n/a      0   25,188 the stage's incremental route of 383 nets, four passes in 64 min, pass_5.rst
place6     7a6a7dd  detailed route  n/a  n/a    n/a  3,633    0   n/a    one-hot wake-up, eight passes in 2 h 22 min on 7 threads, inval_onehot.rst
place6     0f14920  post-route rep. -15  n/a    +7.8 n/a      n/a n/a    extracted: -40.8 -> -15.3 ps, hold +4.9, slew 9 -> 0, 18 cells, 32 nets; route stopped at landing
pass_6     15a0c61  placement       -42  -6.2   n/a  n/a      n/a n/a    sixth full pass, flow mode, same figures as pbuf, pass_6.rst
pass_6     15a0c61  tree, hold      -24  -0.93  +12  n/a      n/a n/a    flow constraints, pass_6.rst
pass_6     15a0c61  global route    -29  -1.6   +10  3,797    n/a n/a    after repair, flow constraints, pass_6.rst
pass_6     15a0c61  detailed route  n/a  n/a    n/a  3,797    32k n/a    first pass 32,426 markers, run ended by a machine restart, pass_6.rst
copies     15a0c61* placement       -20  -1.4   n/a  n/a      n/a n/a    release room and tag outcome copies, 3 threads, register_copies.rst
pass_7     40e4fce  placement       -20  -1.4   n/a  n/a      n/a n/a    seventh full pass, 12 threads, flow mode, 86,413 cells, pass_7.rst
pass_7     40e4fce  tree, hold      -18  -0.63  +0.9 n/a      n/a n/a    1,900 tree buffers, pass_7.rst
pass_7     40e4fce  global route    -50  -1.2   +11  3,835    n/a n/a    after repair, 3,638 before it, 276 hold buffers, pass_7.rst
pass_7     40e4fce  detailed route  n/a  n/a    n/a  3,835    0   n/a    eight passes in 1 h 6 min on 12 threads, clock layers 165 pieces, pass_7.rst
pass_7     40e4fce  post-route rep. -29  n/a    +5.8 n/a      n/a n/a    extracted: -28.9 -> -29.0 ps, hold -10.5 -> +5.8, slew 3 -> 0, 9 cells, 17 nets, route 0 markers
pass_7     40e4fce  sign-off        -29  -0.32  +5.9 3,835    0   25,093 SIGNOFF FAIL on stale pending rows, clock slew at TT on 4 pins, model check PASS, pass_7.rst
reroute    40e4fce* detailed route  n/a  n/a    n/a  n/a      0   n/a    pass_7's trunks laid again without the M6 rule: clock layers 165 -> 102, clock_layers.rst
boxonly    028c355* placement       -21  -1.6   n/a  n/a      n/a n/a    pass_7's global placement, result register at its pins, vo_ready family -15.6, place_5.rst
hfn24      028c355* placement       -55  -6.1   n/a  n/a      n/a n/a    same with fan-out trees over 24 loads (3,561 buffers), rejected, place_5.rst
hfn128     028c355* placement       -18  -1.3   n/a  n/a      n/a n/a    fan-out trees over 128 loads (1,702 buffers), vo_ready family +83.0, adopted, place_5.rst
boxonly    028c355* tree, hold      -17  -0.45  +9.2 n/a      n/a n/a    wide-leaf cut (8 leaves) and no trunk rule, place_5.rst
boxonly    028c355* global route    -37  -1.0   +4.6 3,633    n/a n/a    3,478 before repair, detailed route stopped at its second pass, place_5.rst
hfn128     028c355* tree, hold      -20  -0.41  +11  n/a      n/a n/a    10 leaves cut, 6,006 hold buffers, place_5.rst
pass_8     028c355  placement       -18  -1.3   n/a  n/a      n/a n/a    eighth full pass, 12 threads, 87,171 cells, same as hfn128, pass_8.rst
pass_8     028c355  tree, hold      -20  -0.41  +11  n/a      n/a n/a    1,897 tree buffers, 32 leaf-cut buffers, pass_8.rst
pass_8     028c355  global route    -54  -0.22  +9.7 4,041    n/a n/a    after repair, 3,823 before it, 180 hold buffers, pass_8.rst
pass_8     028c355  detailed route  n/a  n/a    n/a  4,041    0   n/a    eight passes in 53 min on 12 threads, clock layers 70 pieces, pass_8.rst
pass_8     028c355  post-route rep. -5.5 n/a    +5.7 n/a      n/a n/a    extracted: -37.1 -> -5.5 ps, hold -5.0 -> +5.7, slew 4 -> 0, 18 cells, 32 nets, route 0 markers
pass_8     028c355  sign-off        -5.5 -0.01  +5.2 4,041    0   25,129 SIGNOFF FAIL on one stale pending row, setup 3 endpoints, TT clock slew 44.6, own skew 85.0 FAIL, pass_8.rst
grflow     f68d157* global route    -24  -0.25  +9.9 3,856    n/a n/a    wide-leaf cut beside the old buffer, 3,817 before repair, band_guides: signal M6 30,208, clock_layers.rst
grband     f68d157* global route    -34  -0.57  +10  4,413    n/a n/a    M6 at 0.5 in the lane band: signal M6 14,889, setup -10.6 ps, not adopted, clock_layers.rst
eco3a      2f678c2* post-route rep. +0.1 0      -5.4 n/a      0   n/a    pass_8's routed database, later capture clock on 3 registers: setup closed, hold opened on scan_in[0] (reference pin), eco_3.rst
pass_9     2f678c2  placement       -18  -1.3   n/a  n/a      n/a n/a    ninth full pass, 12 threads, same as pass_8, pass_9.rst
pass_9     2f678c2  tree, hold      -20  -0.41  +11  n/a      n/a n/a    wide-leaf cut beside the old buffer, 5,993 hold buffers, pass_9.rst
pass_9     2f678c2  global route    -24  -0.25  +9.9 3,856    n/a n/a    after repair, 3,817 before it, 258 hold buffers, pass_9.rst
pass_9     2f678c2  detailed route  n/a  n/a    n/a  3,856    0   n/a    eight passes in 43 min on 12 threads, pass_9.rst
pass_9     7fbc29b  post-route rep. -5.7 n/a    +6.3 n/a      0   n/a    extracted -29.3 before; 205 cells to SLVT, 7 registers on a later clock; route 0 markers, eco_3.rst
pass_9     a15b88e  sign-off        -5.0 -0.005 +6.3 3,856    0   25,293 SIGNOFF OPEN (27 pass, slack open: 1 endpoint), own checks all pass (skew 70.5), clock layers 81, pass_9.rst
eco3b      86c6d09  post-route rep. +0.8 0      +6.3 n/a      0   n/a    pass_9's routed database, 3 threads: hold bound on the failing pin, 8 registers on a later clock, eco_3.rst
release_1  045e1af  detailed route  n/a  n/a    n/a  3,856    0   n/a    empty build folder, 12 threads, 49 min; 5_route.odb same as pass_9, release_1.rst
release_1  045e1af  post-route rep. +0.8 n/a    +6.3 n/a      0   n/a    extracted -29.3 before; 205 cells to SLVT, 8 registers on a later clock; route 0 markers
release_1  045e1af  sign-off        +0.8 0      +6.3 3,856    0   25,293 SIGNOFF FAIL on the stale slack row only (27 pass, every timing item passes), own checks all pass, clock layers 81
release_1  079ba67  release         +0.8 0      +6.3 3,856    0   25,293 signoff --release: SIGNOFF PASS (29 pass, 5 N/A), 55 min, release_1.rst
release_1b 86e879f  sign-off        +0.8 0      +6.3 3,856    0   25,293 clean clone, replaced machine, 12 threads, 1 h 41 min: SIGNOFF PASS (28 pass); --release PASS (29); figures unchanged; clock layers 81, release_1b.rst
cfirst     86e879f  detailed route  n/a  n/a    n/a  n/a      49  n/a    trial on release_1b's 5_route.odb, 3 threads: 47 trunk and 362 signal nets laid again; clock layers 73, clock_layers.rst
m7guide    86e879f  detailed route  -27  -0.76  -6.1 3,856    0   n/a    trial, 12 threads: M7 guides beside the trunks' M6 guides; extracted (WNS -27.4), -29.3/-0.78/-6.8 without; clock layers 46, clock_layers.rst
pass_10    4a3b6b6  detailed route  n/a  n/a    n/a  3,856    0   n/a    copy of release_1b's build up to global route, 12 threads, 23 min; M7 trunk guides; clock layers 46, pass_10.rst
pass_10    4a3b6b6  post-route rep. +0.4 n/a    +5.5 n/a      0   n/a    extracted -27.4 before; 214 cells to SLVT, 8 registers on a later clock; route of 43 nets, 0 markers
pass_10    4a3b6b6  sign-off        +0.6 0      +5.5 3,856    0   25,293 SIGNOFF PASS (28 pass), own checks all pass (skew 70.9), clock layers 46, pass_10.rst
pass_10    7612eeb  release         +0.6 0      +5.5 3,856    0   25,293 signoff --release: SIGNOFF PASS (29 pass, 5 N/A), 29 min, pass_10.rst
trunks     bcee9df* detailed route  n/a  n/a    n/a  3,856    0   n/a    trial on release_1b's global route, 12 threads: the 338 trunk nets alone, 3 passes; clock layers 31 (16 nets), clock_layers.rst
trunkblk   bcee9df* detailed route  n/a  n/a    n/a  3,856    0   n/a    trial, 3 threads: trunks alone with M2-M5 closed except 0.9 um pin windows; clock layers 12 (7 nets), each in another trunk's window
trunkrep   bcee9df* detailed route  n/a  n/a    n/a  3,856    0   n/a    trial, 3 threads: the 6 nets laid again with their own windows, the rest held FIXED; clock layers PASS, clock_layers.rst
held       bcee9df* detailed route  n/a  n/a    n/a  3,856    0   n/a    trial, 12 threads: signals around the trunk route's trunks, held FIXED; trunk wires unchanged (181,296 opcodes, same MD5); 8 passes
held       bcee9df* post-route rep. +1.6 n/a    +6.4 n/a      0   n/a    extracted -24.2 before; 17 cells added, SLVT 6.02%; route of 31 nets, 0 markers, trunks unchanged
rel_1_1    06275c6  detailed route  n/a  n/a    n/a  3,856    0   n/a    clean clone, replaced machine, 12 threads: trunks, trunk repair (6 nets), signals 22 min 31 s; trunk wires unchanged, release_1_1.rst
rel_1_1    06275c6  post-route rep. +1.5 n/a    +6.7 n/a      0   n/a    extracted -23.7 before; 17 cells added, 69 to SLVT, no later capture clock; route of 31 nets, 0 markers
rel_1_1    06275c6  sign-off        +1.5 0      +6.7 3,856    0   25,293 make signoff 2 h 6 min: SIGNOFF PASS (28 pass), both rule reports PASS, CHECKS PASS, clock layers PASS
rel_1_1    cf714c4  release         +1.5 0      +6.7 3,856    0   25,293 signoff --release: SIGNOFF PASS (29 pass, 5 N/A), 29 min; release 1.1, release_1_1.rst
aspect_new 35d7b97  placement       -116 -63.3  n/a  n/a      n/a n/a    1.6:1 die 280.640 x 175.400 um, new RTL; repair stopped after 1,400 iterations, outline_aspect.rst
aspect_new 35d7b97  tree, repair    -113 -31.7  n/a  n/a      n/a n/a    lanes repaired, commit path left; stopped
aspect_old 35d7b97* placement       -36  -8.7   n/a  n/a      n/a n/a    1.6:1 die with the RTL of release 1.1 (bec180a), outline_aspect.rst
outl_old   35d7b97* placement       -25  -1.8   n/a  n/a      n/a n/a    new RTL on release 1.1's die; the flow of cda46f3, outline_aspect.rst
rel_1_2    cda46f3  global route    -27  -1.48  +7.3 3,732    n/a n/a    clean clone, 12 threads; tree stage -8.7, release_1_2.rst
rel_1_2    cda46f3  detailed route  n/a  n/a    n/a  3,732    0   n/a    trunks (2 nets repaired), signals 43 min 9 s; trunk wires unchanged
rel_1_2    cda46f3  post-route rep. +0.2 n/a    +5.8 n/a      0   n/a    extracted -25.3 before; 20 cells added, 279 to SLVT (6.94%), route of 36 nets
rel_1_2    cda46f3  sign-off        -0.2 -3e-4  n/a  3,732    0   n/a    SIGNOFF FAIL: slew on the tie net of the SETN pins (5 pins), setup 2 endpoints; not signed off
rel_1_2p2  c6fa1fa  post-route rep. +5.6 n/a    +5.8 n/a      86  n/a    same build, post-route stages only: far tie pins on new tie cells, swaps aimed at 5 ps; the re-laid tie net left 86 markers; stopped
rel_1_2p3  6b91562  post-route rep. +5.6 n/a    +5.8 n/a      0   n/a    tie cell moved to its ports; 4 tie cells, 450 cells to SLVT (7.11%), 0 slew violators; route of 41 nets
rel_1_2p3  6b91562  sign-off        +5.1 0      +5.8 3,732    1   n/a    SIGNOFF FAIL on routing only: 1 corner spacing on M5 beside a trunk (from the signal route); 26 pass
rel_1_2p4  cf84682  sign-off        +5.1 0      +5.8 3,732    1   25,288 route check laid 2 nets again, marker stayed; SIGNOFF FAIL (26 pass, routing); rule reports and CHECKS PASS
rel_1_2p5  4ee172d  route check     n/a  n/a    n/a  3,732    1   n/a    the 2 nets under obstructions: marker stayed (check_drc after); views only, no sign-off; release_1_2.rst
rel_1_2p6  2b36bca  route check     n/a  n/a    n/a  3,732    0   n/a    check before the repair in its own process; the 2 nets laid again under obstructions; 0 markers beside a trunk after (392 raw)
rel_1_2p6  2b36bca  sign-off        +3.9 0      +5.7 3,732    0   25,288 make signoff 1 h 51 min from the route check: SIGNOFF PASS (27 pass), rule reports and CHECKS PASS
rel_1_2    76d42ff  release         +3.9 0      +5.7 3,732    0   25,288 signoff --release: SIGNOFF PASS (29 pass, 5 N/A), 59 min; release 1.2, release_1_2.rst
========== ======== =============== ==== ====== ==== ======== === ====== ==========================================================
