Runs
====

Each row is one run of the flow or of sign-off that decided something. WNS and TNS are setup at SS in mode func,
hold is the worst hold slack at FF, both in ps. Run 6 estimates wires with the factors of the record
"Correlation with sign-off" (1.25 at placement, 1.1 at global routing), runs 1 to 4 without them. Placement runs
use ideal clocks and placement parasitics, the clock-tree row placement parasitics with the built tree, the
global-route row global-route parasitics, and the sign-off row sign-off's own extraction. DRC counts the
router's markers. Instances count standard cells and macros without taps and fill. Run 4 used the RTL of commit
4fdb8f4 with the flow of commit e329871; its rows are stages of one run. Run 7 is run 6's routed database
through one ECO round, run 8 is run 7's through a second, and runs 9 and 10 are run 8's through a third, with
two settings of its hold repair. Run 11 is ``make signoff`` from an empty build/ in a clean clone (commit
411beaa, after a first attempt at 7e2b304 stopped in the repair stage), whose sign-off ran in a later session
from the same build/. Its route row and its ECO row are the flow's own extraction of the
routed database after detailed routing and after the first round. Run 7's ECO row is the repair's own view, in which the changed nets had no
wire, and run 8's is its repair's view on placement estimates for the changed nets. Runs 9 and 10 made no setup
repair in the third round, so their ECO rows give only hold. Records of the runs are in the files named in the
last column. runs/signoff.csv is written by ``signoff run --record`` on run 26, the signed-off layout, and
runs/signoff_run10.csv by the same command on run 10. Run 13 was cut off in its repair stage. Run 14 repeats run
13's placement (the same build, from an empty build/), so it has no placement row of its own; its detailed
routing was stopped for run 15, which reuses its stages up to global route. Run 16 is run 15's routed database
through one ECO round, read by the flow's own extraction; its sign-off was not run. Runs 17 and 18 reuse run
15's stages up to global route (their keys are unchanged, so the stages are the same build) and differ from
each other only in the number of repair rounds (2 and 3). Their route rows are the flow's own extraction of
the routed database, read by the VT stage before its first swap, and their VT ECO rows are the same extraction
after the swaps (flow/vt_eco.tcl, which swaps flavours on the routed database and routes nothing again). Run
17's VT row is of the stage at commit b12822f, which stopped its hold phase after one step a cell. Run 18's
repair and route were built at commit d7b8798 with ``GRT_REPAIR_ROUNDS=3`` on the command line, which is the
default from commit b12822f on, so their keys equal those of the later commits; its VT, final and sign-off rows
are of commit fc42a44. Run 19 is ``make signoff`` from an empty build/ in a clean clone of the release commit
acd3601, stopped in its repair stage at the end of the working session; its files up to the stitch equal
run 15's byte for byte. Run 20 is ``make signoff`` from an empty build/ in a clean clone of commit 6372980 (8
threads), which built every stage and passed sign-off and the own checks; its files up to the stitch equal run
15's, and its route and VT rows are read as run 18's are. Run 21 is ``make signoff`` from an empty build/ in a
clean clone of commit 65b49cf (the RTL and flow of run 20) on another machine, stopped after its views. Runs 22
to 24 are ``make final`` of the repaired RTL, each stopped in its repair stage; run 23's placement was built
again by run 24 in the same build/, so its instance count and area are not known. Run 24 is commit 8c42b58
with the held-register placement of commit a70add2, which was reverted. Run 25 is ``make final`` of commit b20899a, stopped in
its repair stage. Run 26 is ``make final THREADS=8`` from an empty build/ in a clean clone of commit d0e98d1,
whose VT stage was built again with the clock slew pass of commit b4d8157 before ``make signoff``, which passed
sign-off and the own checks. Its VT ECO and final rows are of that stage, whose other swaps equal those of the
first build.

=====  ========  ================  ========  ===========  =======  ========  =====  =========  ==============  ==================
Run    Commit    Stage reached     WNS       TNS          Hold     Overflow  DRC    Instances  Cell area um2   Record
=====  ========  ================  ========  ===========  =======  ========  =====  =========  ==============  ==================
1      ca51460   synthesis         n/a       n/a          n/a      n/a       n/a    86,360     10,770          first_synthesis
2      ca51460   placement         -303.5    -1,200,063   +9.6     n/a       n/a    106,519    13,948          first_placement
3      4fdb8f4   placement         -3.2      -6.4         +10.0    n/a       n/a    101,187    13,654          placement_after_rtl_fixes
4      4fdb8f4   clock tree        -70.8     -1,685       +12.4    n/a       n/a    112,180    n/a             clock_tree
4      4fdb8f4   global route      -165.3    -119,952     -70.5    0         n/a    112,180    n/a             clock_tree
4      4fdb8f4   sign-off          -231.3    -198,700     -69.2    0         4      112,180    14,474          first_full_pass
4      4fdb8f4   flow extraction   -231.3    -198,724     -69.2    0         4      112,180    14,474          correlation
5      290f5cf   floorplan         n/a       n/a          n/a      n/a       n/a    91,473     12,219          rtl_freeze
6      290f5cf   placement         -137.8    -94,256      +9.9     n/a       n/a    104,312    14,058          closure
6      290f5cf   clock tree        -192.7    -263,505     +7.6     n/a       n/a    111,452    n/a             closure
6      290f5cf   global route      -239.0    -338,957     -93.5    0         n/a    111,452    n/a             closure
6      290f5cf   repair            -215.8    -266,298     +11.7    0         n/a    114,556    n/a             closure
6      290f5cf   final (own)       -232.8    -169,916     -26.2    0         0      114,556    n/a             closure
6      290f5cf   sign-off          -232.8    -169,900     -26.2    0         0      114,556    14,925          closure
7      290f5cf   ECO (own view)    -110.1    -52,688      +5.1     0         0      115,471    n/a             closure
7      290f5cf   final (own)       -230.8    -169,548     -14.8    0         0      115,471    n/a             closure
7      290f5cf   sign-off          -230.8    -169,500     -14.8    0         0      115,471    15,011          closure
8      290f5cf   ECO2 (own view)   -182.7    -142,003     +5.1     0         0      115,652    n/a             closure
8      290f5cf   final (own)       -157.2    -99,981      -18.2    0         0      115,652    n/a             closure
8      290f5cf   sign-off          -157.2    -99,980      -18.2    0         0      115,652    15,033          closure
9      290f5cf   ECO3 (own view)   n/a       n/a          +25.0    0         0      120,827    n/a             closure
9      290f5cf   final (own)       -189.9    -264,232     -6.6     0         0      120,827    n/a             closure
10     290f5cf   ECO3 (own view)   n/a       n/a          +25.0    0         0      120,816    n/a             closure
10     290f5cf   final (own)       -233.0    -239,749     +3.0     0         0      120,816    n/a             closure
10     290f5cf   sign-off          -233.0    -239,700     +3.0     0         0      120,816    15,421          closure
11     411beaa   placement         -137.8    -94,256      +9.9     n/a       n/a    104,312    14,058          closure
11     411beaa   clock tree        -192.7    -263,638     +7.6     n/a       n/a    111,452    n/a             closure
11     411beaa   global route      -272.8    -303,118     -82.6    0         n/a    111,452    n/a             closure
11     411beaa   repair            -345.1    -467,018     +11.5    0         n/a    114,150    n/a             closure
11     411beaa   route (own)       -260.2    -335,170     -23.1    0         0      114,150    n/a             closure
11     411beaa   ECO (own view)    -216.3    -212,623     +5.1     0         n/a    115,053    n/a             closure
11     411beaa   ECO (own)         -282.5    -354,751     -22.3    0         0      115,053    n/a             closure
11     411beaa   ECO2 (own view)   -182.5    -214,335     +5.1     0         n/a    n/a        n/a             closure
11     411beaa   final (own)       -214.3    -266,598     -4.9     0         0      115,457    n/a             closure
11     411beaa   sign-off          -214.3    -266,600     -4.9     0         0      115,457    15,014          closure
12     5c842f2   placement         -56.3     -292         +10.0    n/a       n/a    107,141    14,239          closure
12     5c842f2   clock tree        -77.1     -28,484      -10.6    n/a       n/a    119,047    n/a             closure
12     5c842f2   global route      -160.8    -111,104     -96.2    0         n/a    119,047    n/a             closure
12     5c842f2   repair            -226.5    -147,784     -33.3    0         n/a    123,680    n/a             closure
12     5c842f2   final (own)       -192.1    -87,031      -31.3    0         0      123,680    n/a             closure
12     5c842f2   sign-off          -192.1    -87,040      -31.3    0         0      123,680    15,591          closure
13     1b7188e   placement         -101.5    -707         +10.1    n/a       n/a    106,386    14,149          closure
13     1b7188e   clock tree        -65.5     -3,833       -11.9    n/a       n/a    117,176    n/a             closure
13     1b7188e   global route      -171.6    -18,379      -39.3    0         n/a    117,176    n/a             closure
14     ba6cde3   clock tree        -41.8     -7,238       +5.9     n/a       n/a    117,601    n/a             closure
14     ba6cde3   global route      -115.0    -35,021      -21.0    0         n/a    117,601    n/a             closure
14     ba6cde3   repair            -80.8     -6,926       -14.9    0         n/a    119,759    n/a             closure
15     3c16252   repair            -22.4     -196         +13.4    0         n/a    119,915    n/a             closure
15     3c16252   final (own)       -4.6      -12.8        +6.6     0         0      119,915    n/a             closure
15     3c16252   sign-off          -4.6      -12.8        +6.6     0         0      119,915    15,325          closure
16     3c16252   ECO, final (own)  -81.3     -6,987       -22.6    0         0      120,374    n/a             closure
17     ffef593   repair            -57.3     -1,864       +14.9    0         n/a    120,492    n/a             closure
17     ffef593   route (own)       -25.3     -80.1        -12.6    0         0      120,492    n/a             closure
17     b12822f   VT ECO (own)      +4.6      0.0          -4.5     0         0      120,492    n/a             closure
18     d7b8798   repair            -8.6      -57.4        +15.0    0         n/a    120,497    n/a             closure
18     d7b8798   route (own)       -2.2      -2.2         -12.5    0         0      120,497    n/a             closure
18     fc42a44   VT ECO (own)      +5.4      0.0          +3.6     0         0      120,497    n/a             closure
18     fc42a44   final (own)       +4.7      0.0          +1.7     0         0      120,497    n/a             closure
18     fc42a44   sign-off          +5.5      0.0          +3.5     0         0      120,497    15,361          closure
19     acd3601   clock tree        -41.8     -7,280       +5.9     n/a       n/a    117,603    n/a             closure
19     acd3601   global route      -138.8    -77,032      -23.1    0         n/a    117,603    n/a             closure
20     6372980   clock tree        -41.8     -7,230       +5.9     n/a       n/a    117,603    n/a             closure
20     6372980   global route      -133.8    -21,968      -7.5     0         n/a    117,603    n/a             closure
20     6372980   repair            -5.3      -7.5         +15.0    0         n/a    119,530    n/a             closure
20     6372980   route (own)       -11.0     -33.2        -4.6     0         0      119,530    n/a             closure
20     6372980   VT ECO (own)      +4.8      0.0          +6.5     0         0      119,530    n/a             closure
20     6372980   final (own)       +4.8      0.0          +6.5     0         0      119,530    n/a             closure
20     6372980   sign-off          +4.8      0.0          +6.4     0         0      119,530    15,290          closure
21     65b49cf   clock tree        -41.8     -7,230       +5.9     n/a       n/a    117,603    n/a             closure
21     65b49cf   global route      -133.8    -21,968      -7.5     0         n/a    117,603    n/a             closure
21     65b49cf   final (own)       +4.8      0.0          +6.5     0         0      119,530    n/a             closure
22     3346cd1   placement         -64.4     -2,493       +10.1    n/a       n/a    106,796    14,240          closure
22     3346cd1   clock tree        -132.1    -19,234      -25.4    n/a       n/a    116,400    n/a             closure
22     3346cd1   global route      -263.7    -207,872     -57.2    0         n/a    116,400    n/a             closure
23     8c42b58   placement         -80.0     -5,891       +10.2    n/a       n/a    n/a        n/a             closure
23     8c42b58   clock tree        -100.7    -34,076      +4.8     n/a       n/a    116,343    n/a             closure
23     8c42b58   global route      -249.4    -180,650     -49.6    0         n/a    116,343    n/a             closure
24     a70add2   placement         -40.7     -598         +10.1    n/a       n/a    106,712    14,129          closure
24     a70add2   clock tree        -90.4     -55,262      -0.7     n/a       n/a    117,761    n/a             closure
24     a70add2   global route      -308.9    -278,667     -59.9    0         n/a    117,761    n/a             closure
25     b20899a   placement         -48.2     -575         +10.2    n/a       n/a    105,578    14,152          closure
25     b20899a   clock tree        -48.6     -3,476       -16.5    n/a       n/a    114,494    n/a             closure
25     b20899a   global route      -121.6    -5,159       -41.9    0         n/a    114,494    n/a             closure
26     d0e98d1   placement         -42.5     -567         +10.4    n/a       n/a    104,647    14,068          closure
26     d0e98d1   clock tree        -37.8     -395         +7.0     n/a       n/a    113,821    n/a             closure
26     d0e98d1   global route      -101.3    -1,442       -26.0    0         n/a    113,821    n/a             closure
26     d0e98d1   repair            +0.4      0.0          +15.0    0         n/a    115,862    n/a             closure
26     d0e98d1   route (own)       -16.2     -46.4        +4.1     0         0      115,862    n/a             closure
26     d0e98d1   VT ECO (own)      +8.9      0.0          +4.1     0         0      115,862    n/a             closure
26     d0e98d1   final (own)       +8.9      0.0          +4.1     0         0      115,862    n/a             closure
26     d0e98d1   sign-off          +8.9      0.0          +4.1     0         0      115,862    14,995          closure
=====  ========  ================  ========  ===========  =======  ========  =====  =========  ==============  ==================
