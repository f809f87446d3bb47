.. ============================================================================
   04_reset_length.rst : four-state reset simulation and the core reset length
   ============================================================================

=================================
Run 04: reset from unknown state
=================================

1. Result
=========

The four-state reset simulation (``make check-xprop``) starts the design from
all-unknown flip-flops, asserts both resets together for their minimum
lengths, and requires every control output to be known afterwards. With the
core minimum at 32 ``clk`` cycles it passed on the RTL and failed on the
synthesized netlist::

    FAIL roi_ready unknown in 993 cycles after reset, first in cycle 7

2. Cause and fix
================

The ring clears its commit request at the fourth ``ring_clk`` edge of its
reset, about 40 ns in, and the core's synchronizer delivers that two ``clk``
cycles later. A 32-cycle core reset ends at about 34 ns, so the core's commit
state machine left reset while its synchronized request was still unknown,
and its state, ``cfg_applied`` and ``roi_ready`` stayed unknown. The RTL hides
this, because an ``if`` on an unknown takes its else branch. In silicon the
request is 0 or 1, and a 1 would apply a commit of uninitialized held
registers.

The minimum core reset is now 8 ``clk`` and 6 ``ring_clk`` cycles, 64 ``clk``
cycles in the functional mode, and the bench resets at these minimums
(commit b7f5975).

==================================  ===========  ===========
Figure                              32 cycles    64 cycles
==================================  ===========  ===========
RTL, control outputs known          yes          yes
synthesized netlist                 no           yes
==================================  ===========  ===========
