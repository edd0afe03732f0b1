Metal-only changes
==================

Each ``NAME.patch`` in this folder is a change to the routed partition that is made
in metal only, with the spare groups of its base layers (plan, Spare cells). A patch
is a unified diff from the root of the checkout, as ``git diff`` writes it, and it
touches RTL only. The frozen RTL, scripts and database stay as they are.

``make eco`` applies each patch to a copy of the RTL in
``build/meq_antenna/eco/NAME/``, synthesizes the copy like the partition, wires the
changed cones from the nearest free spares, routes the changed nets again and writes
the DEF, GDS, SPEF, chain definition and views there. It prints the spare cells used,
the nets routed again and the worst setup and hold slack of every mode at both
corners. With no patch here it does nothing.

Each change has a sign-off configuration of its own,
``signoff/meq_antenna_eco_NAME.toml``. It includes the partition's limits file, keeps
its modes and settings, takes ``files.synth`` from the resynthesized netlist and
``files.def`` and ``files.gds`` from the changed layout, and holds a ``[frozen]``
table whose start is ``build/meq_antenna/12_eco.def`` and which keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``.
