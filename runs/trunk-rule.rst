Clock trunk routing rule
========================

On the release 1.3 top the seven clock trunk nets (``clk`` and ``clk_trunk_*_out``) run on M6
beside the spine's signal wires. Six of them carry more capacitance per micron than in release
1.2, and the top's clock latency at SS is 741.2 ps in sign-off against a target of at most 711
ps for base 1.4. The plan asks for a non-default rule of double width with one free track on each
side on M6 and M7. We looked for a rule that the router keeps and that meets both figures, on
copies of the release 1.3 layouts, without a full build.

Method
------

``scripts/trunk_rule.tcl`` runs in a timing session of the slow corner. In its default mode it
loads the final top of release 1.3 (c7bd8a7), extracts it with the platform's rules as the flow's
final report does, and reads the late rising arrival at each tap buffer's input and output and
the latest register clock pin. It then gives the trunk nets the candidate rule inside an
incremental global route, destroys only their wires, routes them again in detail, and measures
once more. With ``ROUTE=all`` it starts from the release 1.3 clock tree stage (``4_cts.odb``),
gives the rule there as the clock tree hook now does, and routes the whole top with the project's
global route settings. Each run took 0.5 to 3.5 minutes on 4 threads and under 2 GB.

::

  LEFS="..." SLOW_LIBS="..." CORNER=slow RESULTS=DIR ODB=6_final.odb \
    SDC=constraints/bytom_rop/func.sdc RCX_RULES=$PLATFORM_DIR/rcx_patterns.rules \
    OUT=build/rule-NAME RULE_WIDTH="" RULE_SPACING="M6:M7 *5" \
    <router session> -threads 4 scripts/trunk_rule.tcl
  python3 scripts/trunk_rule_check.py --def build/rule-NAME/after.def --spacing 0.16 --lef TECH.lef
  python3 scripts/trunk_capacitance.py --spef build/rule-NAME/after.spef \
    --def build/rule-NAME/after.def --reference runs/trunk-capacitance-release-1.2.txt

The router session is the top's layout session of ``tools/``, with the partition views of
release 1.3. ``scripts/trunk_rule_check.py`` reads the routed DEF and gives, for each trunk net
and layer, the wire that keeps the rule, the wire written as taper, the nearest metal of another
net running beside it, and the length with another net nearer than the rule's spacing. It fails
on taper or such a neighbour, as its case ``tests/cases/trunk_rule/tapered.def`` shows.

Capacitance is the net's whole extracted capacitance over its routed length. Release 1.2's
figures come from its sign-off extraction. The flow's extraction read release 1.2's trunk 1% to
6% below that, and release 1.3's within 4% of it. With the trunk spaced out, the gap grows to 7%
to 20%, mostly because the flow's extraction drops coupling to wires 0.16 um away or more (it read
0.00 fF of coupling on ``clk`` in layout E, where sign-off read 1.09 fF). The runs that decided were therefore read again with the sign-off
command's extraction (``--only parasitics``).

Why double width cannot be kept
-------------------------------

The width table of M6 and M7 (``LEF58_WIDTHTABLE``) lists 0.032, 0.16, 0.288, 0.416 and 0.544
um, so 0.064 um is not a legal width there. The router says so and writes the whole trunk at the
least width as taper, without the rule's spacing (candidate B below, as in the trial 5d3cd65)::

  [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper,
  without the rule's spacing, since the cuts under them have to be as wide as the metal, or the
  layer's table of widths lacks theirs.
  [INFO DRT-9922] 1087 um of the wire of nets with a non-default rule are written as TAPER.

The next legal width, 0.16 um, is kept on most of the trunk (candidate C). Its plate capacitance
puts every net at 0.23 to 0.27 fF per micron, far above release 1.2, and the taps gain only 11 to
20 ps. 141 um of it was still written as taper at pins and crossings::

  [WARNING DRT-9920] The spacing of a non-default rule is not kept at 8 places; wire there that
  is no wider than the default is written as TAPER.
  [WARNING DRT-9919] 247.3 um of wire of 48 nets could not keep their non-default rule away
  from pins and are written as taper.

A wider rule does not serve the plan's aim, which is a lower load, so we kept the default width
and gave the room to spacing. Spacing is counted from the wire's edge: at 0.032 um wide on a
0.064 um pitch, three times the layer's 0.032 um spacing leaves one free track on each side, five
times two.

Results
-------

Arrivals are late and rising at SS on the flow's extraction, at the tap buffers' outputs
(``clk_tap_0`` to ``clk_tap_3``). Before the reroute they were 405.9, 407.6, 388.6 and 386.4 ps,
with the latest register at 811.6 ps. The DRC count is the detailed router's at the end of the
route. The DRT-9922 figure of about 210 um in every run belongs to other clock nets that already
carried a rule in release 1.3, and none of it to the trunk unless the table says so.

Trunk rerouted on the final top of release 1.3:

====  ==========================  ===========================  =====================  =============================  ===
run   rule on M6 and M7           trunk wire                   nets over release 1.2  taps at SS (ps)                DRC
====  ==========================  ===========================  =====================  =============================  ===
A     none (control)              798 um, no rule              5 of 7                 365.0, 365.3, 358.0, 356.3     0
B     width x2, spacing x3        883 um all taper             5 of 7                 391.2, 390.1, 371.3, 367.2     0
C     width 0.16, spacing 0.16    716 um kept, 141 um taper    7 of 7                 391.4, 387.4, 377.9, 373.2     0
D     spacing x3 (one track)      912 um kept, 3 um taper      1 of 7 (``clk``)       367.0, 366.7, 337.0, 333.9     0
E     spacing x5 (two tracks)     883 um kept, no taper        0 of 7                 337.1, 335.3, 312.8, 311.7     0
F     spacing x7 (three tracks)   928 um kept, 3 um taper      0 of 7                 343.6, 346.2, 330.1, 326.3     0
====  ==========================  ===========================  =====================  =============================  ===

Whole top routed from the release 1.3 clock tree, with the rule given before global routing:

====  ==========================  ===========================  =====================  =============================  ===
run   rule on M6 and M7           trunk wire                   nets over release 1.2  taps at SS (ps)                DRC
====  ==========================  ===========================  =====================  =============================  ===
G     none (control)              746 um, no rule              4 of 7                 340.0, 339.7, 329.5, 327.6     0
H3    spacing x3 (one track)      798 um kept, no taper        0 of 7                 304.1, 305.4, 299.1, 296.5     0
H     spacing x5 (two tracks)     811 um kept, no taper        0 of 7                 294.1, 294.4, 284.1, 285.9     0
H7    spacing x7 (three tracks)   795 um kept, 0.5 um taper    0 of 7                 294.9, 295.2, 283.9, 283.3     0
====  ==========================  ===========================  =====================  =============================  ===

The column of nets over release 1.2 counts on the flow's extraction. Capacitance per micron of
each trunk net (fF/um, flow extraction):

====================  ===========  ======  ======  ======  ======  ======  ======  ======
net                   release 1.2  1.3     A       D       E       F       G       H
====================  ===========  ======  ======  ======  ======  ======  ======  ======
clk                   0.1541       0.2085  0.2080  0.1609  0.1481  0.1418  0.2053  0.1424
clk_trunk_1_out       0.2315       0.1998  0.1973  0.1529  0.1377  0.1311  0.2167  0.1330
clk_trunk_2_out       0.1703       0.2408  0.2494  0.1527  0.1349  0.1387  0.2089  0.1382
clk_trunk_3_out       0.1835       0.2434  0.2394  0.1517  0.1419  0.1367  0.1826  0.1406
clk_trunk_half_0_out  0.1940       0.2477  0.2426  0.1543  0.1379  0.1318  0.2166  0.1358
clk_trunk_half_1_out  0.1963       0.2054  0.1971  0.1486  0.1377  0.1302  0.1923  0.1304
clk_trunk_middle_out  0.1723       0.2477  0.1607  0.1488  0.1390  0.1333  0.2248  0.1281
====================  ===========  ======  ======  ======  ======  ======  ======  ======

With one free track (D) the port's net ``clk`` stays 4% above release 1.2. Near the die edge it
was routed in short M6 pieces with many jogs, and it still coupled to the ingress logic at the
west end. With two free tracks (E, H) every net keeps the rule over its whole length, and the nearest
other metal beside a trunk wire is 0.16 um away. On the flow's extraction each net is 4% to 43%
below release 1.2, the port's net closest at 3.9% below in E and 7.6% in H, but the sign-off
extraction below reads more. Three tracks (F) gave no further gain in latency.

Rerouting the trunk alone (A) moved the taps by 30 to 42 ps with no rule, since the route itself
changed, so the reroutes on the final top overstate what the rule gains. The pair G and H
compares like with like: the rule takes 41.7 to 45.9 ps off every tap, evenly, so the taps keep
their balance. The latest register moved by the same
45.8 ps (740.6 to 694.8 ps).

Sign-off extraction
-------------------

The sign-off command's extraction at SS (``--only parasitics``, 5.5 minutes each) on the
layouts that decided, in fF/um. Column A comes from a timing run of layout A that was stopped
after its extraction.

====================  ===========  ======  ======  ======  ======  ======
net                   release 1.2  A       E       H       H7      H3
====================  ===========  ======  ======  ======  ======  ======
clk                   0.1541       0.2053  0.1630  0.1552  0.1592  0.1600
clk_trunk_1_out       0.2315       0.2020  0.1654  0.1520  0.1533  0.1522
clk_trunk_2_out       0.1703       0.2485  0.1619  0.1504  0.1629  0.1567
clk_trunk_3_out       0.1835       0.2373  0.1532  0.1535  0.1618  0.1563
clk_trunk_half_0_out  0.1940       0.2522  0.1570  0.1505  0.1590  0.1579
clk_trunk_half_1_out  0.1963       0.2053  0.1623  0.1535  0.1703  0.1531
clk_trunk_middle_out  0.1723       0.1695  0.1559  0.1432  0.1525  0.1511
====================  ===========  ======  ======  ======  ======  ======

H3 and H7 are whole-top routes like H with three and seven times the layer's spacing (one and
three free tracks). The flow's extraction read both below H on most nets, but sign-off reads
both above H.

The rule takes the coupling off every trunk net (``clk_trunk_2_out``: 5.03 fF in release 1.2,
1.84 fF in E) but its ground capacitance rises as the neighbours go (6.30 to 8.92 fF), so the
total per micron levels off near 0.15 to 0.16 fF/um whatever the spacing. Six nets then sit
12% to 34% below release 1.2 in H (5% to 29% in E). The port's net ``clk`` does not: release 1.2
routed it at 0.1541 fF/um with 3.88 fF of coupling and only 6.84 fF to ground, which a spaced
wire under the spine's M8 straps does not reach. In H it is 0.1552 fF/um, 0.7% over (0.08 fF
on the net), in E 5.8% over, and one or three free tracks made it worse (H3 3.8% over, H7 3.3%
over). This is the one figure that the chosen rule misses.

Sign-off timing of layout E
---------------------------

The sign-off command's timing checks (``--only clocks,slack``) were run on the DEF of layout E,
the release 1.3 final top with its trunk rerouted under the chosen rule, with release 1.3's
partition views::

  PASS  slack        36 of 36 items passed, 353 s
  PASS  clocks       10 of 10 items passed, 1084 s
  figures: period_ns=0.889 setup_slack_ns=0.013132 hold_slack_ns=0.000538

=============================  ===========  ========
figure (sign-off)              release 1.3  layout E
=============================  ===========  ========
clock latency at SS (ps)       741.2        683.9
clock latency at TT (ps)       563.0        517.6
clock latency at FF (ps)       460.3        422.4
setup slack, worst mode (ps)   +8.9         +13.1
hold slack, worst mode (ps)    +1.8         +0.5
=============================  ===========  ========

The sign-off latency fell by 57.3 ps where the flow's timer read 72.1 ps at the latest register,
so the flow overstates the gain by about a fifth here. Part of layout E's gain comes from the
reroute itself (run A), and the like-for-like gain of the rule is run H's 45.8 ps on the flow's
timer. Scaled the same way, that is about 36 ps in sign-off, or about 705 ps at SS against the
711 ps target.

Choice
------

The clock tree hook (``flow/bytom_rop/clock_trunk.tcl``) now gives the trunk nets the rule
``clk_trunk``: default width and five times the layer's spacing on M6 and M7, that is two free
tracks on each side. The router keeps it with no taper and no violation. In sign-off extraction
it brings six of the seven nets below release 1.2's capacitance per micron and leaves ``clk``
0.7% over. Expected sign-off latency at SS of base 1.4 is 696 to 705 ps, from run H on the flow's
timer and scaled to sign-off, against the 711 ps target.

The plan's rule of double width with one free track cannot be kept on M6 and M7 in this
technology. One free track at the default width (H3) is kept too, but takes about 10 ps less off
the taps than two (30.4 to 35.9 ps against G) and leaves ``clk`` further over.

Open
----

- ``clk`` stays over release 1.2's capacitance per micron in sign-off extraction (0.1552
  against 0.1541 fF/um in H) under every rule tried. The plan's capacitance figure is therefore
  not met on that net, and no rule of width or spacing alone is expected to meet it.
- Apart from layout E's timing checks and the extraction table, the figures above are the
  flow's extraction and timer. The latency target is judged on a full build of base 1.4, which
  was not run here, and the margin expected there is only about 6 to 15 ps.
- The seven trunk nets now block five M6 tracks each along the spine instead of one. Global
  and detailed routing of the whole top (G and H) were clean, but the hold and setup repair at
  global route and the ECO were not run with the rule.
- Global routing has no report of the rule's room on its own. The detailed router kept the
  spacing everywhere on the guides it was given, which we take as the guides' room being enough.
