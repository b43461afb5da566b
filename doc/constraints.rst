Timing exceptions
=================

Both levels are constrained in two modes, ``func`` and ``shift``, each with
its own SDC. Most exceptions lie between clocks that the design crosses
through synchronizers. Those listed here remove hold checks inside one clock,
so each rests on a proof or an assertion that runs in the testbench.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Mode
     - Why no hold check is needed
     - Proof or assertion
   * - ``set_false_path -hold -to`` the partition's ``cfg_*`` pins (top)
     - func
     - The ``cfg_*`` values come from reg_clk registers and change only
       together with ``cfg_toggle``, at least two edges apart. The partition
       reads them after its toggle synchronizer, so a value that changes
       late is never sampled. In shift both ends run on ``scan_clk`` and a
       capture cycle can load a partition register from them, so the shift
       mode keeps these hold checks and the flow repairs them at the top.
     - The assertions ``config_announced`` and ``config_spacing`` in the
       register block run in every bench run.
   * - ``set_false_path -hold -to`` the partition's ``rst_n`` pin (top)
     - func, shift
     - ``rst_n`` clears reset synchronizers only.
     - The partition's sign-off checks ``rst_n`` as a reset crossing into
       its synchronizers.
   * - ``set_false_path -hold -from`` the PLL's ``lock``
     - func, shift
     - Lock has no timing arc and is read through the register block's
       lock synchronizer and the core reset. In shift the PLL is held in
       reset (``scan_mode`` is part of ``pll_reset``), so lock stays low.
     - The crossing check of the top's sign-off traces lock to the
       synchronizer and the reset. The PLL model holds lock low in reset.
   * - ``set_false_path -hold -from`` ``core_rst_n`` and ``reg_rst_n``
     - func, shift
     - Both resets are asserted asynchronously and released through the
       synchronizer of their domain.
     - The reset crossing entries of both levels' sign-off.
   * - ``set_false_path -hold -from`` ``scan_in`` (top) and ``cfg_*``,
       ``rst_n`` and ``rst_raw_n`` (partition)
     - func
     - In the functional mode ``scan_en`` holds every flop on its
       functional input, so the scan inputs are never captured. The
       partition's configuration and resets are the pins above.
     - The equivalence check of sign-off proves the design with
       ``scan_en`` held low equal to the RTL, in which the scan inputs reach
       no functional register.

Port budgets
------------

Port delays refer to the mean register latency of their clock at the level
that they constrain (``at_mean_arrival``). The partition's inputs that pass
straight through the top (``cmd_*``, ``chk_ready``, ``ack_*`` and ``ll_*``)
take the top's late budget plus 50 ps for the top's port buffer and the wire
to the partition's pin. Their early budget is -20 ps: the flat timing of run
route-3 at the fast corner read hold at the partition's command registers
15.6 ps worse than the partition's own sign-off did, since the top's tree is
balanced against the partition at the slow corner and reaches the
partition's pin relatively later at the fast one. The partition therefore
repairs hold on those inputs against data 20 ps earlier than the reference.
