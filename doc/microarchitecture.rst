Microarchitecture
=================

The core of the snapshot cycler is a short update pipeline in front of sixteen bank engines, a delta queue of eight register files with a drain that replays it, a sequence memory shared by the update path, the walker and the register window, and the walker control that freezes, reads and releases instruments. This page describes those units as built in ``rtl/``. The read path, the packer, the register slave and the wrappers are described in the specification. Numbers that the testbench checks are stated once, in the interface specification, and are only referred to here.

Update pipeline
---------------

An update passes five stages. Every stage boundary is a register, and the only combinational decision of note is the steer decision in A1.

=====  =======================================.. list-table::
   :header-rows: 1
   :widths: 8 44 10 14 16

   * - scenario
     - traffic
     - accepted of 6,000
     - checks failed
     - longest drain (free, in engine)
   * - 0
     - a third on one instrument's best levels, price-base writes
     - 6000
     - 0 of 28,431
     - 7, 8
   * - 1
     - 60 % on one instrument, 30 % stream stalls
     - 6000
     - 0 of 24,581
     - 7, 8
   * - 2
     - one-instrument schedule, all traffic on it
     - 5474
     - 0 of 16,513
     - 8, 9
   * - 3
     - eight levels a side, half the stream stalled
     - 6000
     - 0 of 20,971
     - 2, 1
   * - 4
     - core and register resets in mid-traffic, price-base writes cut by a core reset
     - 4399
     - 0 of 16,080
     - 6, 7
   * - 5
     - schedule writes and ``enable`` toggles
     - 6000
     - 0 of 24,297
     - 4, 5
   * - 6
     - back-to-back price-base writes and reads under full ingest
     - 5997
     - 0 of 29,887
     - 2, 1
   * - 7
     - one-instrument schedule, all traffic, 40 % stream stalls
     - 5651
     - 0 of 17,046
     - 8, 9
   * - 8
     - 70 % on eight words of one bank, one-group schedule
     - 3389
     - 0 of 14,905
     - 16, 30
   * - 9
     - two scheduled instruments take all traffic, long stalls
     - 5975
     - 1 of 17,888
     - 14, 15

The updates not accepted are the rewalk holds of scenarios 2 and 7, the reset and sweep time of scenario 4, and the full bank of scenario 8. Scenario 9 fails the reference model's rewalk count: a rewalk owed by an aborted rewalk follows a complete walk of the same instrument, and the model expects every rewalk to cover nine updates since the instrument's previous walk. This is a listed miss. The trailer revision and scan are not exercised by these benches.
