Release 1.1 ECO
===============

Release 1.1 changes two answers of the host port. A write to a read-only register ends with
ERROR, and ``ID`` reads 0x46540101 (*fringe_tracker interface*, section Changes from release
1.0). The change is a metal-only ECO on the routed database of the two-lane layout. The current
release, 1.1.2, is this ECO on 1.0.2's routed database (``build/flow/final.odb``), with its
views in ``views/eco1/``. Release 1.1 was the same change on 1.0's database.

The two-lane sources stay as they are. The change is a set of patches that make applies, in
name order, to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/gate/`` in
``build/eco1/src/``:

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
``make eco-synth``         synthesizes the patched RTL with the two-lane script and settings; this
                           netlist is never laid out and serves the equivalence proof
                           (``files.synth``)
``make eco-layout``        ``layout.tcl`` on ``build/flow/final.odb``: buffers a register that would
                           pass the fanout limit, reconnects free spare gates nearest to the change,
                           routes the touched nets alone while every other wire is held, and writes
                           ``final.odb``, ``.def``, ``.v`` and the extraction by corner
``make eco-gds``           streams the DEF as the two-lane flow does and lays in the fill of
                           1.0.2's GDS, drawn again round changed metal by ``fill.drc``
``make eco-views``         the hand-off views by the two-lane views script, and
                           ``eco-refresh-views`` copies the LEF and Liberty into ``views/eco1/``
``make eco-signoff``       the project's checks on the ECO's database, GDS and netlist, and the
                           whole sign-off of ``signoff/fringe_tracker_eco1.toml``
=========================  =========================================================================

A stage runs again when the content of one of its inputs changes, as the flow's stages do. The
ECO stage writes the spares it used, and every load it moved, to
``build/eco1/reports/eco_change.rpt``.

The shift SDC view in ``views/eco1/`` comes from the shift revision (``make revision-views``),
and ``eco-signoff`` takes its final timing in the revised shift mode
(``make revision-final-timing-1.1``). ``make signoff-releases`` writes that view and checks the
registers by clock (``make eco-register-clocks``) before ``eco-signoff``, and then starts the run
at the release bars (``make release-run RELEASE=1.1.2``).

Choice of spares
----------------

The ECO stage gives each gate of the change a free spare of exactly its kind (``nand2_1``,
``nor2_1``, ``mux2_1`` or ``inv_2``, and ``buf_2`` for a fanout buffer). A spare is free when all
its inputs lie on the spare tie nets. The group of a spare is reported but not weighed, so one
change can take its gates from several groups.

The stage minimizes an estimate of the new wire. It is the sum of the Manhattan distances
between cell centres, from each input's driver to its gate and from the two last gates to their
registers. Each gate first takes the free spare of its kind nearest to the mean place of the
registers it joins, or of all nine registers when it joins none. Single moves and swaps between
gates are then kept while they shorten the estimate.

The estimate leaves out:

- the setup and hold slack of the paths that the change joins, and the load on each spare's
  output
- the detour of a wire round a macro, because a straight line across an SRAM counts as short
  as the same length over free rows

In 1.1, on 1.0's layout, the host's registers lay round the SRAM
``u_accum.g_bank[1].u_bank.u_buffer1``, most of them above it and ``select_register`` and
``core_req_write`` below it, so the mean place of a gate's registers could fall on the macro. The
stage took spares on both sides of that SRAM (groups 13 and 14 above it, 108 below it and 107 at
its east end). The wires of the change ran round the SRAM, and the setup slack of
``core_resp_error`` fell from +1.856 ns to +0.583 ns (run record *Release 1.1*, section Timing
through the change).

Fanout
------

The cells' fanout limit is 8 loads, and sign-off's ``electrical`` check holds every net to it.
The change's gates read the register index more than once, so a register whose net already
drives several loads can pass the limit. Before it chooses spares, the stage counts each
register's loads with the new inputs added. A register that would pass the limit drives the new
gates through a spare ``buf_2`` of its own, which the gates read in its place.

A register whose net was already at the limit still passes it with the buffer as one more load.
The stage then hands the loads nearest the buffer over to it, until the register drives no more
than 8. The moved loads can include scan inputs, which see the same value through the buffer.
In 1.1.2 the stage buffered three bits of ``register_index`` and moved one load, and the change
uses 15 spares (run record *Releases 1.0.2, 1.1.2, 1.0.2-L4 and 1.0.1-L4A*, section Layouts).
