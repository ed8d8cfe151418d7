Release 1.1
===========

Release 1.1 is a metal-only ECO on the routed database of release 1.0. A write to a read-only
register ends with ERROR, and ``ID`` reads 0x46540101 (*fringe_tracker interface*, section
Changes from release 1.0). The sources of 1.0 stay as they are. The change is a set of patches
that make applies, in name order, to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/gate/``
in ``build/eco1/src/``:

=====================  ====================================================================
patch                  changes
=====================  ====================================================================
``rtl.patch``          ``ft_host``: the read-only write's ERROR and bit 0 of ``ID``, as
                       overrides of two response bits for a register access
``bench.patch``        the testbench's checks of the change, and its register table from
                       the model
``model.patch``        the register map with each register's access kind, the ID of 1.1 and
                       the response of a host write, with their self-test
``gate_bench.patch``   the gate-level bench expects the ID of 1.1
=====================  ====================================================================

The RTL writes the change as the exact function of the metal patch, so that no other register's
next state changes, not even in states that the address decode never reaches. Sign-off's
``equiv`` compares every register from any start state and would find such a difference.

Stages
------

=========================  =========================================================================
target                     what it does
=========================  =========================================================================
``make eco-synth``         synthesizes the patched RTL with 1.0's script; this netlist is never
                           laid out and serves the equivalence proof (``files.synth``)
``make eco-layout``        ``layout.tcl`` on ``build/flow/final.odb``: reconnects free spare gates
                           nearest to the change, routes the touched nets alone while every other
                           wire is held, and writes ``final.odb``, ``.def``, ``.v`` and the
                           extraction by corner
``make eco-gds``           streams the DEF as for 1.0 and lays in 1.0's fill, drawn again round
                           changed metal by ``fill.drc``
``make eco-views``         the hand-off views by 1.0's view script
``make eco-signoff``       the project's checks on the ECO's database, GDS and netlist, and the
                           whole sign-off of ``signoff/fringe_tracker_eco1.toml``
=========================  =========================================================================

A stage runs again when the content of one of its inputs changes, as the flow's stages do.
