Checks of CI on bad inputs
==========================

The placement checks of CI (``flow/ci_checks.tcl`` in both modes, and
``tests/check_floorplan.py``) were each run once on a damaged input, to see that
they fail.

A copy of the placed database had one SRAM of bank 1 turned to MX, moved onto
bank 0's east macro and left unfixed, and one cell's VDD pin disconnected. The
check session exited 1 with seven failures::

    ci: func: macro u_bank1.g_macro\[0\].u_sram.u_ram is PLACED, not fixed
    ci: func: macro u_bank1.g_macro\[0\].u_sram.u_ram stands MX, not upright
    ci: func: macros u_bank1.g_macro\[0\].u_sram.u_ram and u_bank0.g_macro\[1\].u_sram.u_ram overlap
    ci: func: illegal placement: DPL-0033
    ci: func: 1 supply pins are not on VDD or VSS
    ci: func: VDD is not connected: PSM-0069
    ci: func: VSS is not connected: PSM-0069

The same session run on the placement before legalization also failed, on the
illegal placement and the supplies, and on ``rst_n``, which had no input delay
then and so left the reset synchronizer's first stage unconstrained. That input
now has a delay, with its maximum delay and hold exception.

With one synchronizer renamed in the crossing constraints, the check session
itself passed, since the path was then timed as an ordinary one, but the search
of its log found the warning of a pin that matched nothing, so the target
failed.

The floorplan check failed on a DEF in which bank 0's west macro stood R0, and
on a chain file with two flops of chain 3 swapped::

    FAIL bank 0 macros stand MY and R0 (DEF ['N', 'N']), pins toward the channel
    FAIL chains stitched in order (3 breaks, such as ['u_bank1.write_data_q[96]$_DFF_P_ -> ...

The early sign-off run on the CI DEF failed its sdc check while the sign-off
configuration gave no budget for the scan ports in the functional mode and for
any port in the shift mode. With those entries it passed all five checks that
an early run holds (SIGNOFF PARTIAL).
