Targeted mutants of release 1.1
===============================

Each patch changes one thing in the logic that ``eco/rtl.patch`` adds, and
applies with ``patch -p1`` to a copy of the patched sources. ``make
eco-mutants-new`` runs ``clip``, ``clip_resets`` and ``axi`` on every copy
and requires one of them to fail. The results are in the Eelpout-IQC
verification plan, section Release 1.1.

.. list-table::
   :header-rows: 1

   * - patch
     - file
     - change
   * - ``set_ignores_valid``
     - ``corrector.v``
     - a flag is set from the stage 6 sums whether or not the slot holds a
       beat
   * - ``set_chain_swapped``
     - ``corrector.v``
     - a clip of chain c sets flag c XOR 1
   * - ``set_stage7_chain``
     - ``corrector.v``
     - the flag is chosen by the tag of stage 7, the previous slot
   * - ``set_i_only``
     - ``corrector.v``
     - only a clip of I sets a flag
   * - ``clear_beats_set``
     - ``corrector.v``
     - a clear wins over a set on the same edge
   * - ``flags_kept_in_core_reset``
     - ``corrector.v``
     - the core reset leaves the flags as they are
   * - ``clear_one_edge_late``
     - ``corrector.v``
     - the clear acts one core edge later
   * - ``clear_ignores_mask``
     - ``core_cmd.v``
     - a clear clears all four flags
   * - ``clear_on_tap_toggle``
     - ``core_cmd.v``
     - the core takes the clear from the toggle of tap writes and
       ``COMMIT``
   * - ``clear_taken_as_tap_write``
     - ``core_cmd.v``
     - a clear also gives a tap write with the fields of the last one
   * - ``clear_shares_tap_toggle``
     - ``regs.v``
     - a clear also flips the tap-write toggle
   * - ``clear_ignores_wstrb``
     - ``regs.v``
     - a write with ``wstrb[0]`` low clears
   * - ``clear_mask_from_byte_1``
     - ``regs.v``
     - the mask is taken from bits [11:8] of the write data
   * - ``read_okay_in_core_reset``
     - ``regs.v``
     - a read of ``CLIP`` in a core reset answers OKAY
   * - ``write_okay_in_core_reset``
     - ``regs.v``
     - a write of ``CLIP`` in a core reset answers OKAY
   * - ``write_decerr_in_core_reset``
     - ``regs.v``
     - a write of ``CLIP`` in a core reset answers DECERR
   * - ``read_decode_0x030``
     - ``regs.v``
     - ``CLIP`` is read at 0x030 and 0x02C answers DECERR
   * - ``id_version_1``
     - ``regs.v``
     - ``ID`` keeps version 1

Four more changes were considered and left out, because no input can make
them visible at the ports, so no test can fail on them:

* The core takes a clear while the configuration domain is in reset. The
  configuration reset clears the toggle and the mask together, so the
  change that the core sees carries a mask of 0.
* The core takes a clear on its first edge after its own reset, before it
  has realigned. The flags are 0 then, and the first beat after the
  release sets a flag no earlier than 7 edges later.
* The register file sends a clear while the core is in reset. The core
  realigns to the toggle on its first edge after the release, as above.
* The read data of ``CLIP`` is not gated during a core reset. The flags
  and the register file's view of the core reset come from the same
  synchronizer, so the flags are 0 whenever the gate is closed.
