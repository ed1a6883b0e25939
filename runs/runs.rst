.. ==========================================================================
.. runs.rst : table of the deciding runs
.. ==========================================================================

==========
Runs
==========

Every run that decided something is listed below, in order, with the commit
of its sources. Slack is at the SS corner in the functional mode with 5% OCV,
estimated from placement unless the stage says otherwise. Area is the cell
area without taps. A dash marks a figure that the stage does not give.

=========  ==========  ==========  ==========  ========  ===========  ========  ========  ===========  ==============
Run        Commit      Level       Stage       WNS (ps)  TNS (ps)     Hold      Overflow  DRC          Area (um2)
=========  ==========  ==========  ==========  ========  ===========  ========  ========  ===========  ==============
tile-s1    draft       vsu_tile    synthesis   \-        \-           \-        \-        \-           5,880
tile-s2    fdf1068     vsu_tile    synthesis   \-        \-           \-        \-        \-           5,519
tile-p1    5e2390d     vsu_tile    placement   -52.8     -26,111      \-        \-        \-           6,853
tile-p2    a154853     vsu_tile    placement   0.0       0            \-        \-        \-           6,829
tile-p3    b2429fa     vsu_tile    placement   0.0       0            \-        \-        \-           6,781
tile-r1    5d5a2e1     vsu_tile    final       -31.7     -12,129      -9.8      2         0            7,627
tile-r2    5d5a2e1     vsu_tile    sign-off    +14.9     \-           -0.085    \-        0            7,627
tile-x1    5d5a2e1+    vsu_tile    global rt.  -76.8     \-           -41.2     11        \-           \-
tile-h1    8483f65-    vsu_tile    global rt.  -86.1     -72,600      0         \-        \-           7,538
tile-h2    8483f65-    vsu_tile    global rt.  -78.3     -46,400      0         \-        \-           7,398
tile-h3    8483f65-    vsu_tile    final       -43.7     -12,000      0         \-        0            7,494
tile-h4    8483f65-    vsu_tile    final       -43.7     \-           +0.5      \-        0            \-
tile-h5    8483f65     vsu_tile    final       -43.5     -11,700      -1.3      \-        0            7,411
top-p1     14a8d26     scilla_vsu  placement   -419      -845,000     +15       \-        \-           1,567 own
top-p2     98f3b5e     scilla_vsu  placement   -102.8    -76,047      +24.5     \-        \-           \-
top-g0     98f3b5e     scilla_vsu  global rt.  -1,129    -1,208,000   \-        1,867     \-           \-
top-g1     74a6247     scilla_vsu  global rt.  -275      -143,566     +14.1     186       \-           \-
top-g2     6e009f1+    scilla_vsu  global rt.  -261.8    -215,476     +26.8     17        \-           9,200 own
top-g3     6e009f1+    scilla_vsu  global rt.  -278.8    -200,842     +27.0     19        \-           9,221 own
top-g4     6e009f1+    scilla_vsu  global rt.  -277.6    -156,196     +23.6     3         \-           6,990 own
top-g5     6e009f1     scilla_vsu  global rt.  -257.1    -199,009     +24.7     17        \-           7,832 own
top-f0     74a6247+    scilla_vsu  final       -563.6    -1,943,000   -99.4     \-        130          \-
top-f1     84ac536     scilla_vsu  final       -454.2    -1,380,601   -82.4     \-        0            9,903 own
top-s3     dd6cf87     scilla_vsu  sign-off    -351.5    \-           -50.8     \-        0            \-
tile-b1    7dd9c2b     vsu_tile    global rt.  -72.4     \-           \-        \-        \-           \-
tile-b4    7dd9c2b+    vsu_tile    global rt.  -136.9    \-           \-        \-        \-           \-
tile-b5    7dd9c2b+    vsu_tile    global rt.  -112.9    \-           \-        \-        \-           \-
tile-b6    7dd9c2b+    vsu_tile    global rt.  -77.0     \-           \-        \-        \-           \-
tile-b7    bf16ea4     vsu_tile    final       -33.5     -17,900      +0.2      \-        0            7,564
top-h1     7dd9c2b+    scilla_vsu  global rt.  -222.0    -143,900     \-        16        \-           \-
top-h2     7dd9c2b+    scilla_vsu  global rt.  -417.2    -514,200     \-        8         \-           \-
top-h3     7dd9c2b+    scilla_vsu  global rt.  -139.8    -99,300      \-        7         \-           \-
top-h4     7dd9c2b+    scilla_vsu  global rt.  -141.7    -99,500      \-        6         \-           \-
top-h5     7dd9c2b+    scilla_vsu  global rt.  -117.2    -57,600      \-        7         \-           \-
top-h6     1c4edb8     scilla_vsu  global rt.  -103.8    -48,300      +27.7     5         \-           \-
top-h7     7dd9c2b+    scilla_vsu  global rt.  -94.5     -89,300      \-        9         \-           \-
top-h10    1c4edb8     scilla_vsu  final       -287.3    -1,153,258   -15.6     \-        0            12,616 own
tile-b8    506ee77     vsu_tile    final       -35.2     -15,230      -2.5      \-        0            7,581
top-h11    506ee77     scilla_vsu  final       -334.7    -1,208,446   -11.4     19        0            12,506 own
top-h12    b1b44c8+    scilla_vsu  final       -333.1    -896,011     -16.0     15        0            11,467 own
top-h13    b1b44c8+    scilla_vsu  final       -334.2    -801,573     -21.7     15        0            11,415 own
top-h14    882d4ec     scilla_vsu  final       -317.5    -788,866     -17.6     15        0            11,298 own
top-h15    6db13fb-    scilla_vsu  final       -319.5    -790,596     -17.8     15        0            11,298 own
top-h16    48c1624     scilla_vsu  final       -233.2    -696,793     -11.0     33        0            11,294 own
top-h17    fd97732+    scilla_vsu  global rt.  -372.9    \-           \-        \-        \-           \-
top-h18    fd97732     scilla_vsu  final       -246.6    -1,030,243   -11.3     22        0            12,353 own
top-h19    bfed9ad     scilla_vsu  final       -247.2    -721,500     -8.8      22        0            11,480 own
top-h20    f1e159d+    scilla_vsu  final       -248.5    -859,905     -8.3      22        0            11,672 own
top-h21    c1aaf58     scilla_vsu  final       -235.2    -815,636     -16.8     49        0            11,468 own
top-h22a   6c7cefa+    scilla_vsu  final       -259.9    -765,327     -10.5     27        0            11,356 own
tile-b9    a065d9b     vsu_tile    final       -42.9     -14,198      +0.5      \-        0            7,737
top-h22    a065d9b     scilla_vsu  final       -284.4    -815,942     -8.9      21        0            11,452 own
top-h23    8ab3167     scilla_vsu  final       -284.7    -982,260     -13.7     18        0            11,517 own
top-h24a   a239104+    scilla_vsu  final       -284.4    -880,371     -13.2     \-        0            \-
top-h24b   a239104     scilla_vsu  hold ECO    \-        \-           \-        \-        0            \-
top-h24    e33615c     scilla_vsu  final       -262.8    -1,024,678   -11.9     27        0            12,275 own
top-h25    8231119     scilla_vsu  final       -315.4    -866,841     -7.0      22        0            12,187 own
top-h26a   223ec98+    scilla_vsu  final       \-        \-           \-        22        0            11,890 own
top-h26    223ec98     scilla_vsu  final       -317.0    -854,324     -6.5      22        0            11,918 own
=========  ==========  ==========  ==========  ========  ===========  ========  ========  ===========  ==============

The records of these runs are ``tile-synthesis.rst``, ``tile-placement.rst``,
``tile-route.rst``, ``tile-hold.rst``, ``tile-links.rst``, ``top-p1.rst``,
``top-closure.rst``, ``top-back-end.rst``, ``top-revb.rst``,
``tile-grid.rst``, ``repairs.rst``, ``top-clocks.rst``, ``top-eco.rst`` and ``signoff.rst``. A commit with a plus sign means that commit's sources with
the settings of the run's record, which the next commit changed; a minus sign, a commit that a later one took back.
Run top-h22a is commit 6c7cefa's flow on the RTL before the repairs (``repairs.rst``). Runs tile-b9 and top-h22 were
built again from commit af861fb on another machine at eight threads and gave the same figures
(``signoff.rst``, section 16). Run top-h23 is top-h22's flow with the tiles' view arcs under the top's
5% derates (``signoff.rst``, section 17), on the tile of tile-b9, which the same machine built again with the
same figures. Runs top-h24a to top-h25 balance the top's trees on global routes and again in test
(``top-clocks.rst``): top-h24a is commit a239104's flow with the settings of its record, top-h24b was stopped
after its hold ECO, and top-h25 is the last of them. Runs top-h26a and top-h26 are top-h25's routed database through a hold ECO timed as
sign-off times it (``top-eco.rst``): top-h26a is commit 223ec98's flow with the median buffer delay of its
record, whose flow timing was written over by the next run before it was read, and top-h26 is the top that the committed files build. The
testbench's mutant and coverage runs are recorded in ``bench-mutants.rst``.
