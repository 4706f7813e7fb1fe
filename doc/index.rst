Snapshot cycler
===============

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth books for 128 instruments, 32 levels a side, takes one level update a cycle and streams snapshots of the books on a 512-bit stream while the updates keep arriving. It is a flat ASAP7 block clocked at 1.175 GHz, with 25 SRAM macros, and it is delivered in a base revision and a trailer revision that share outline, pins and macro placement.

The specification gives the design, its floorplan and its clocking. The interface specification gives everything that can be seen at the ports and registers. The remaining documents describe the implementation, its verification and its hand-off. Metal-only change of the base revision and Metal-only change of the trailer revision describe the change that first built the pass number on the base layers of release 1.2, and are kept for the record.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   protocol_model
   floorplan
   verification
   design_review
   integration
   trailer_changes
   metal_changes
   metal_changes_trailer
   release
