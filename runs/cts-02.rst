Clock trees designed by group
=============================

Runs ``trailer-03`` (before) and ``trailer-05`` (after) of the trailer revision, and ``route-06`` (before) and
``route-08`` (after) of the base revision, each with ``make gds`` and 8 threads. The figures come from ``make
clock-groups``, which reads the finished layout with its extracted wires at the slow (SS) and fast (FF)
corners and gives each group's count, mean clock arrival and spread (``flow/clock_groups.tcl``). The flow of
the "before" runs is that of commit 661e9d2, the flow of the "after" runs that of commit 281c9d3.

Read as a whole, the misses of ``signoff-03`` and ``trailer-02`` came from the clock tree. The tree builder
balances every sink of a clock together. Clock gates sit at the root of their own subtrees, so a gate that
clocks hundreds of registers saw its clock up to 190 ps before the registers' mean, and its enable path lost
that time. The macro hookup only ever moved a macro's buffer up the tree, so the macros ended 65 to 80 ps early
against an aim of 20. In the trailer revision whole regions of registers, the order-entry port registers among
them, were 35 ps late at SS.

Four changes, made in the tree step and the ECO for both revisions:

- Clock gates that clock more than 32 registers are split before the tree is built, one copy for every group
  of about 24 registers by place (``flow/clock_gate_split.tcl``). The trailer revision has 23 such gates (254
  copies added), the base 18 (139 copies). The copies share the gate's inputs.
- Each macro's clock buffer moves up or down the tree, or changes size, until the macro lies within 20 ps of a
  target by kind: register files 15 ps and banks 60 ps before the registers' mean (``flow/macro_clock.tcl``).
  The ECO does the same once more on the extracted wires. ``make check-clock-groups`` fails when a macro lies
  more than 30 ps from its target or a port register further than 5% of the period from the mean; it was seen
  to fail on a report with one register file moved 40 ps (``make check-clock-groups-bad``).
- Port registers more than 15 ps from the mean move to a leaf within 20 um in the branch of their own clock
  gate, and move back if they end further away (``flow/port_balance.tcl``). A first version also hung late
  registers on the branch above their leaf. That slowed the branch for every leaf below it, and the port
  registers' worst offset grew from +31.5 to +66.2 ps, so it was taken out. The step now moves 55 to 100
  registers but leaves the extremes where they were, since no nearby leaf of the same branch is nearer the
  mean.
- The crossing registers of ``clk`` and ``axi_clk`` are balanced again in the ECO on the extracted wires, by
  taking out or adding one ``axi_clk`` root delay buffer (``flow/eco.tcl``).

Clock arrival by group, slow corner (count, mean in ps, spread in ps, and the mean's offset from the registers'
mean):

==================  ============================  ============================  ============================  ============================
group               route-06                      route-08                      trailer-03                    trailer-05
==================  ============================  ============================  ============================  ============================
port registers      1891, 454.7, 54.3 (-2.4)      1891, 491.1, 45.3 (+1.2)      1974, 532.3, 80.3 (+16.9)     1974, 458.4, 43.6 (+0.7)
 north edge         203, 460.3, 52.6 (+3.2)       203, 504.0, 38.7 (+14.1)      203, 508.5, 59.6 (-6.9)       203, 465.0, 41.3 (+7.3)
 south edge         540, 441.9, 48.4 (-15.2)      540, 483.8, 45.3 (-6.1)       625, 509.1, 48.0 (-6.3)       625, 450.7, 28.1 (-7.0)
 west edge          576, 460.9, 38.1 (+3.8)       576, 492.4, 40.5 (+2.5)       576, 550.1, 79.9 (+34.7)      576, 462.5, 28.6 (+4.8)
 east edge          576, 458.7, 37.8 (+1.6)       576, 492.0, 39.5 (+2.1)       576, 548.0, 76.4 (+32.6)      576, 460.3, 26.1 (+2.6)
banks               16 and 9 macros together:     16, 422.7, 50.2 (-67.2)       25 macros together:           16, 400.8, 27.9 (-56.9)
register files      25, 389.2, 41.6 (-67.9)       9, 464.8, 26.7 (-25.1)        25, 475.1, 48.6 (-40.3)       9, 448.2, 21.3 (-9.5)
clock gates         1291, 395.6, 306.8 (-61.5)    1430, 423.6, 270.8 (-66.3)    1402, 444.1, 303.4 (-71.3)    1656, 389.8, 235.6 (-67.9)
other registers     10803, 457.5, 50.3 (+0.4)     10803, 489.7, 61.5 (-0.2)     14111, 513.0, 80.7 (-2.4)     14111, 457.6, 36.8 (-0.1)
all registers       12694, 457.1, 54.3            12694, 489.9, 61.5            16085, 515.4, 80.7            16085, 457.7, 43.6
==================  ============================  ============================  ============================  ============================

At the fast corner the port registers lie within 22.5 ps (``route-06``), 19.0 ps (``route-08``), 35.1 ps
(``trailer-03``) and 17.3 ps (``trailer-05``) of the mean. The furthest port register at SS lies 28.6, 27.8,
52.9 and 27.3 ps from the mean, against the limit of 42.55 ps.

In the trailer revision the split gates took the spread of all registers at SS from 80.7 to 43.6 ps and the
insertion from 515 to 458 ps, and put the order-entry registers back at the mean. In the base revision the
split made the tree deeper (insertion 457 to 490 ps) and its spread grew from 54.3 to 61.5 ps, while the port
registers' spread fell. The mean of the small clock gates, which clock 2 to 8 registers each and were not split,
stays 60 to 70 ps before the registers' mean; the enable paths that reach them still set the base revision's
worst setup path (``route-09``).

The register files now sit 9.5 ps (trailer) and 25 ps (base) before the mean, against 40 and 68 ps before.
The trailer's read-enable paths from the delta queue, which missed by 32.4 ps in ``trailer-02``, pass. The
banks stay about 60 ps early, as aimed, since their read paths have over 300 ps to spare.

Not done: the small clock gates were not moved or cloned, so their enable paths still see an early clock, and
the port balance leaves the furthest registers where the tree put them.
