Trailer revision closed at sign-off timing
==========================================

Run ``trailer-05``, RTL of commit 5ed27b2 with the flow of commit 281c9d3, ``make gds REVISION=trailer`` with
8 threads in ``build/trailer/flow``. ``trailer-06`` built it again from the ECO with the flow of commit f92794e
and gave a byte-identical DEF, so it is the layout that ``make flow REVISION=trailer`` builds. ``trailer-03``
is the same RTL laid out with the flow of commit 661e9d2, the starting point of this work.

``trailer-02`` missed setup at SS by 32.4 ps on 40 endpoints in four classes. Each was traced to its cause:

- Register-file read enables from the delta queue and the drain (-32.4 ps). The register files were clocked
  80 ps before the registers' mean, because the macro hookup only moved a buffer up the tree. They are now held
  15 ps before the mean (run record ``cts-02``); the read enables pass.
- ``snap_ready`` and ``u_upd_port`` paths into clock-gate enables (-19.4 ps). The gates of the packer's store
  entries clock about 520 registers each and saw their clock 190 ps early. They are split into copies near
  their registers (``cts-02``).
- ``upd_data`` and ``oe_in`` behind long hold chains (-20.8 ps). See below.
- The trailer's quantity sum into the packer (-19.2 ps), whose capture clock was 130 ps early. With the split
  gates the whole tree's spread at SS fell from 80.7 to 43.6 ps and this class passes.

Input hold chains
-----------------

Hold repair before routing times an input against the reference register of the port budgets, whose clock is
derated by 5% late or early with no common-path credit against the port register's clock. At FF that alone
asks about 25 ps of hold, and a port register that lies 20 ps after the mean asks 20 more. The tree step pads
for it on estimated wires, and global routing pads again on its own estimates with the 10 ps margin, which
gave chains of 8 to 10 buffers. On the extracted wires the same ports held 50 to 75 ps of hold to spare (for
example ``oe_in[277]`` of ``route-06``, 74.6 ps). The ECO now takes the hold buffers off every input whose
setup is under 15 ps or whose hold is 40 ps over the margin, and pads again on the extracted wires only the
ends that miss. In ``trailer-05`` that took 491 hold buffers off 118 ports.

Buffers between each input port and its first gate (``flow/port_chains.py`` on the final netlist):

============  ===================================  ===================================
ports         trailer-03                           trailer-05
============  ===================================  ===================================
oe_in         414 hold buffers, longest 8          97 hold buffers, longest 7
upd_data      112 hold buffers, longest 7          66 hold buffers, longest 5
============  ===================================  ===================================

The worst ``upd_data`` path at SS in the flow went from -15.5 ps (``trailer-04``, with ten buffers on
``upd_data[46]``) to no miss.

Results
-------

.. code-block:: text

   eco before: setup 17.58 ps, total 0.0 ps, hold 9.50 ps
   eco: 491 hold buffers taken off 118 input ports
   eco: repairs {-hold}, 178 cells added, 342 nets rerouted
   eco after: setup 4.84 ps, total 0.0 ps, hold 5.72 ps

Sign-off's timing on this layout (``signoff run signoff/snap_cycler_trailer.toml --only slack,electrical``
with 4 threads, 18 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS pass 0.01779 ns, u_upd_port.port_data[4]$_DFFE_PP_/QN to u_upd_port.port_data[35]$_DFFE_PP_/D
         hold/func/FF pass 0.001554 ns, oe_in[548] to u_oe_pass.west_stage[548]$_DFF_P_/D

==============================  ===================  ===================  ===================
figure                          trailer-02           trailer-03           trailer-05
==============================  ===================  ===================  ===================
sign-off setup, func SS         -32.4 ps             not run              +17.8 ps
sign-off hold, worst            +9.9 ps              not run              +1.6 ps (FF, oe_in)
flow setup after ECO            -39.3 ps             -38.2 ps             +4.8 ps
flow hold after ECO             +10.2 ps             +10.8 ps             +5.7 ps
hold buffers inserted           not counted          about 6,100          4,287
port registers from the mean    not measured         52.9 ps (SS)         27.3 ps (SS)
crossing skew of the means      -14.8 to 8.9 ps      not measured         -14.6 to 13.0 ps
macro-place and pin match       not run              not run              pass (25 macros, 1,948 pins)
==============================  ===================  ===================  ===================

The hold margin that sign-off leaves on the order-entry inputs is thin (1.6 ps at FF). The flow read 5.7 ps,
because its session holds both corners and chooses one reference register for both, while sign-off chooses
one at each corner. The trailer's whole sign-off is recorded in ``signoff-05``.
