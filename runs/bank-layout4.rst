Partition layout 4: the flow held to the sign-off budgets
=========================================================

Layout 3 was built with its flow constraining every port at 490 ps outside
and 0 ps minimum, while its sign-off takes 600 ps and -15 ps (plan review
T1). It met the sign-off hold at FF by +3.2 ps, on ``op_data`` into
``u_input.port_op_q``, a margin that no repair aimed at. In the top's flat
timing a partition port lost up to 7.4 ps of hold at FF against the
partition alone (``ret_data`` in ``u_bank4``), and the flow's own final report
read the partition's FF hold 5.8 ps above sign-off (+9.0 against +3.2 ps).

Changes
-------

* ``constraints/rop_bank/budgets.sdc`` holds the port budgets alone, and the
  flow reads it after ``rop_bank.sdc``, in synthesis, at the floorplan, after
  the clock tree and in the ECO stage, as the functional sign-off mode and
  flat timing do. The flow's own port section is gone.
* Hold is repaired to ``HOLD_SLACK_MARGIN`` = 15 ps, after the clock tree and
  again on the routed layout, where the ECO stage now repairs hold below that
  margin rather than below zero. The margin covers the 7.4 ps lost in place
  and the 5.8 ps between the flow and sign-off, as the specification derives.
* ``scan_en`` has no budget, since case analysis holds it in both sign-off
  modes, but the flow times it against the functional clock. At 600 ps
  outside, like the data ports, its tree to 5,322 scan flops kept 262 ps and
  the routed setup slack fell to +2.5 ps (trial A below). With the whole
  cycle it cost the top 66 ps at global route on the path from the top's
  ``scan_en`` into ``u_bank3`` (trial B). It now gets 490 ps, as in layout 3:
  the top brings it to the partitions' pins about 250 ps after its port.

The pins and the outline are unchanged, and the floorplan check and the pin
plan hold them.

Trials
------

All three trials ran on the working tree between commits 25d37b5 and 4259944
(not committed as such), with the same synthesized netlist of 35,492 cells.

=====  ==========================  ==============  =============  =================
trial  ``scan_en`` outside         flow setup, SS  flow hold, FF  sign-off
=====  ==========================  ==============  =============  =================
A      600 ps                      +2.5 ps         +13.7 ps       setup +8.3 ps,
                                                                  hold +13.5 ps,
                                                                  all checks pass
                                                                  but ``record``
B      0 ps (whole cycle)          +17.3 ps        +14.1 ps       not run: the top
                                                                  missed setup on
                                                                  ``scan_en``
C      490 ps (layout 4)           +20.2 ps        +13.5 ps       see below
=====  ==========================  ==============  =============  =================

The ECO stage found one hold endpoint at FF below 15 ps in each trial and left
it at 13.5 to 14.1 ps. Sign-off reads hold at FF close to the flow's here, since
both now time the ports against the same budgets.

Before and after
----------------

Layout 3 from the release 1.0 run (commit 7849e78), layout 4 from the release
1.1 run (run record "Release 1.1, first candidate"):

==============================  ====================  ====================
figure                          layout 3 (1.0)        layout 4 (1.1)
==============================  ====================  ====================
sign-off setup slack, SS        +34.3 ps              +27.5 ps
sign-off hold slack, FF         +3.2 ps               +13.2 ps
flow's final setup, SS          +26.6 ps              +20.2 ps
flow's final hold, FF           +9.0 ps               +13.5 ps
synthesized cells               36,784                35,489
placed cells                    42,109                41,993
hold buffers, ``BUFx2``         861                   1,856
hold buffers, ``BUFx4``         645                   722
hold buffers, all               1,506                 2,578
power, workload at TT           41.5 mW               41.5 mW
static IR drop                  0.357%                0.357%
==============================  ====================  ====================

The synthesized netlist changed because synthesis now reads the budgets too,
with 600 ps outside in place of 490 ps. Hold buffers grew by 1,072 for the
15 ps margin, which applies to every hold endpoint, not only the ports.

Hold at FF by port group is the partition's own worst slack at the leaf pins
past each group's ports, at the sign-off budgets, from the budget files of
flat timing (``budget-func-FF-min.txt``):

==================  ==================  ==================
port group          layout 3 (ps)       layout 4 (ps)
==================  ==================  ==================
``op_valid``        6.2                 19.4
``op_data``         2.7                 17.7
``op_credit``       26.1                30.1
``ret_valid``       29.5                19.2
``ret_data``        24.7                21.7
``ret_credit``      7.3                 23.0
``drain_valid``     24.5                20.8
``drain_data``      16.9                18.0
``drain_credit``    5.5                 17.7
``rst_n``           9.1                 21.6
``scan_in``         5.1                 18.7
``scan_out``        42.7                33.2
==================  ==================  ==================

``scan_en`` is held by case analysis in the functional mode and has no hold
path there. Every group now keeps more than the 7.4 ps lost in place.
