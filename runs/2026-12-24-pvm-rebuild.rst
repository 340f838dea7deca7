pvm rebuilt with the derivative
===============================

The RTL of ``pvm`` was split into ``rtl/pvm_ports.svh`` and
``rtl/pvm_body.svh`` so that ``pvm_l8`` can include them, and LANES became
a parameter. ``pvm`` was therefore built again in a fresh clone with an
empty build folder, an empty home folder and 8 threads. ``make gds`` ran at
f959821. The clone was then brought to c39db18, where ``make signoff`` found
the flow up to date, since no input of ``pvm``'s stages changed between the
two commits, and ran the views, sign-off and the project's checks.

The synthesized netlist is byte-identical to release 1.0's, and so are the
final DEF and netlist. ``signoff run signoff/pvm.toml --record`` ended
``SIGNOFF PASS pvm: 29 passed``, and every figure that it writes to
``signoff.csv`` equals the release's (setup +4.718 ps at SS, hold +9.571 ps
at FF, power 93.944 mW, 57,847 synthesized cells). The project's checks
ended ``signoff pvm: 11 passed, 1 failed``; the failure is the clock check
(302.7 ps and 50.7 ps at SS), the open row of ``signoff/pending``, as
released.

A first ``make signoff`` at 4cc1a49 failed ``rebuilt`` on the four views
that carry a text stamp: their bodies were equal, and only the stamp line
(the last commit that changed the flow's inputs) had moved from a170520.
The views were stamped again with 176c48a and committed (c39db18), and the
run above passed ``rebuilt`` 6 of 6.
