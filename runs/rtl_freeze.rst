RTL freeze
==========

The RTL is frozen at commit e6cc652. From here on every RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
here.

The last changes before the freeze came from the placed timing report
(multiply select, packer and descriptor fill, commit 491eaf4) and from the
check of the documents against the RTL (a core reset during a read's data
slots, commit e6cc652). At the freeze the bench passes all 12 runs, mutants
are caught 29 of 30 and 20 of 20, and coverage is 100% of lines and
branches (run on commit e6cc652 with the testbench of commit aaddc3f).

Outline
-------

The outline follows from the standard-cell area of the scan-inserted
netlist, read by ``scripts/check_floorplan.tcl`` on the floorplan database
of the frozen RTL (``flow/outline.tcl`` derives the same figures).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after scan replacement
     - 707,184 um2
   * - Eight macros
     - 832,683 um2
   * - Core at 52% starting utilization
     - 2,184.48 x 1,357.02 um (2,964,383 um2), at (11.52, 11.34)
   * - Die, north edge 1.6 times the depth
     - 2,207.52 x 1,379.70 um
   * - Starting utilization after rounding to sites and rows
     - 51.95%

``flow/config.mk`` holds these figures as ``DIE_AREA`` and ``CORE_AREA``.

Changes after the freeze
------------------------

Each change below has its reason. The bench, coverage and mutants were run
again after them (``runs/signoff_v3.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Files
   * - The ring frame carries a CRC-8 check and a stop slot, a write is issued
       only for an intact frame, and a node arms after 64 zeros following its
       reset
     - review case 14: a frame cut by an upstream ring reset executed a
       damaged write
     - ``ring_node.sv``, ``karri_pkg.sv``
   * - Only the core reset clears the configuration handshake, and the held
       direction, address and data change only for an access that owns them
     - review case 12: a ring reset could cut or invent a configuration
       write
     - ``ring_node.sv``, ``karri_cmp.sv``
   * - A lane's unit gate closes whenever the lane is empty and sees no pixel,
       with the input register on the free clock
     - the first whole sign-off run: idle standard-cell power 23.6% of full
       load against 15%, because the gates of enabled idle lanes stayed open
     - ``lane.sv``, ``lane_input.sv``
   * - A cleared enable opens the lane's gate until the framer has forgotten
       its last frame
     - a directed simulation of the change above: after an enable was
       cleared and set again on an idle lane, the first pixel without sof
       set the sof-error bit
     - ``lane.sv``, ``lane_framer.sv``

Review cases 11 and 13 needed no RTL change: a row already needed a free
descriptor entry for each word, and the protected registers already looked
at the enable bits as written and at the empty flags.
