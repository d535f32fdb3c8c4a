Post-route ECO stage
====================

``flow/eco.tcl`` (``make eco``) reads the routed database, extracts the routes and measures setup
and hold at the slow and fast corners and the slew, capacitance and fanout violations. If any
slack lies below its margin (0 ns unless ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` asks for more)
or any limit is broken, it removes the fill, repairs the design limits, setup and hold inside an
incremental global route, legalizes, routes the touched nets again in detail, refills and
reconnects the supplies. It saves ``eco.odb`` and ``eco.summary`` (what it added, resized and
removed, and the figures before and after), and the finish stage reads ``eco.odb``.

Runs
----

``eco-rc1`` is the stage on the routed database of ``rc1`` (commit 9f3adeb of the flow); ``hooks``
is the whole flow from synthesis with the stage in place (commit e1fa146), whose final DEF equals
that of ``rc1`` line for line. ``eco-demo`` runs the stage on the same database with margins of
0.2 ns for setup and 0.1 ns for hold, only to exercise the repair and the incremental routing.

==========================  ===========  ===========  ================
Figure                      ``eco-rc1``  ``hooks``    ``eco-demo``
==========================  ===========  ===========  ================
Repair run                  no           no           yes
Cells added                 0            0            2,409 buffers
Cells resized               0            0            1,279
Setup, slow (ns)            +0.101       +0.101       +0.101
Hold, fast (ns)             +0.071       +0.071       +0.071 to +0.116
Slew, capacitance, fanout   0, 0, 0      0, 0, 0      0, 0, 0
Router markers after        (unrouted)   0            0
==========================  ===========  ===========  ================

On ``rc1`` nothing is below 0 ns, so the stage changes nothing. In ``eco-demo`` the hold repair
added 2,409 buffers to lift the fast-corner hold margin to 0.1 ns, and the incremental detailed
route wired the 2,145 changed nets with no router violation. The setup repair found 16 endpoints
under 0.2 ns and could not improve them (a history flow word at +0.101 ns), which its log reports as
unable to repair. The stage took under a minute on four threads in each run.
