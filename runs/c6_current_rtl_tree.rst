C6: the current RTL through the tree stage
==========================================

Run C6 is ``make cts THREADS=8`` in CI's dry-run clone C5 after a pull of commit ``01db8ce``: the RTL with
registered outputs and the one-entry write queue, the scan enable's own tree (placed in C5 at +0.7 ps), and the
tree stage with hold repair in two rounds. Only the tree stage ran; placement came from C5 by its content
stamps. Figures are placement estimates at SS unless stated.

=============================== ================== ==================
Figure                          S3 (acd1d0d)       C6 (01db8ce)
=============================== ================== ==================
setup after the tree            -176.0             -247.4
setup after setup repair        -5.4 (TNS -5.4)    -73.1 (TNS -140.5)
hold after the tree, SS / FF    -108.6 / -70.8     -168.4 / -111.4
hold after hold repair, SS / FF +15.0 / +15.0      +16.3 / +6.0
hold buffers after the tree     5,271              3,003
=============================== ================== ==================

The worst setup path after repair runs from the input port ``intg_out_ready`` to the enable of
``u_rehome.u_stream_out.u_head_gate``, the clock gate of the new stream-out head register: the registered
outputs load the head from the next state, so the integrator's ready now reaches a clock gate's enable, and
the gating check counts from the gate's clock, which the balance takes ahead of its registers. The next paths
are term inputs into the front end (-43.2 ps) and the rehome unit's job register (-42.8 ps). The independent
review of the registered outputs named this timing risk (finding 8 of its list); it needs a fix at its cause
before the next full pass, for example an enable that does not wait for ``intg_out_ready``.

Hold repair in two rounds found 12,814 shift connections under one leaf and 2,562 endpoints under the margin,
and needed 3,003 buffers. Not run: global and detailed routing, extraction and sign-off.
