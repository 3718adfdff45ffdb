Partition, first synthesis and global placement
===============================================

Run: ``make synth-part place-part`` on the first complete RTL (before commit e1e728e), slow corner, LVT RVT SLVT, four threads.

The first synthesis of the full partition came out well above the plan's estimate:

.. code-block:: text

   59046 1.17E+04 fit_part
   39053 5.14E+03 level_seq$fit_part.u_level_seq
    7749  991.061 crd_reader$fit_part.u_crd_reader
    4024   588.23 part_regs$fit_part.u_part_regs
    4296 1.63E+03   DFFASRHQNx1_ASAP7_75t_L
    4313 1.26E+03   DFFHQNx1_ASAP7_75t_L
     219   57.474   ICGx1_ASAP7_75t_R

Global placement then showed paths of about 60 logic levels, from the walker's address registers through the slot lookup, into ``crd_reader``'s demand logic and back into the allocation of ``level_seq``:

.. code-block:: text

   Startpoint: u_level_seq/mask_address[33]$_DFFE_PP_
   Endpoint: u_level_seq/slot_valid[25]$_DFFE_PN0P_
         2956.3   data arrival time
        -1748.9   slack (VIOLATED)
   worst slack -1748.8787155066498
   tns -1559892.9001983223

The setup repair at placement did not converge on this and was stopped. Half of the flops had an asynchronous reset, and each of those needs a scan mux, since no ASAP7 scan flop has one.

Diagnosis: the cross-unit loop between lookup, demand and allocation is one cycle of logic, and datapath registers carried resets they did not need. The fix was made in the RTL (record 002).

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - this run
   * - cells
     - 24,000
     - 59,046
   * - flops
     - 6,000
     - 8,609 (4,296 with reset)
   * - WNS at global placement
     - -62 ps or better
     - -1,749 ps
