route-05: first route at two PEs per stage, clock trunk mended in the ECO
=========================================================================

The P = 2 netlist of the frozen RTL (commit 371f819) ran through the flow to
GDS on the outline of ``runs/freeze.rst``, keeping what the P = 3 runs taught:
the routing channel between the two macros of each row, the stage bands, the
TopMetal1 strap pitch of 20 um, the Metal5 straps over the logic and the
clock trunk in the west channel. The flow was that of commit 050c75e, with 8
threads, and the whole sign-off then ran on it with the tap positions of
commit 241776a and 12 cores. The layout database and picture of this run
were not kept; release-03 rebuilt the design with the fix below.

Placed timing. At the slow corner, with scan, the clock gates, 5% OCV and
220 ps of uncertainty, the worst setup slack was +0.05 ns after the clock
tree and +0.41 ns at global route, with no negative slack: within the 0.36 ns
of the period that the plan allows before routing.

Sign-off. Every check of the sign-off passed but ``record``, whose figures
were compared with those of release-02 (P = 3) in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-05
   * - Setup WNS, slow corner (ns)
     - +0.799
   * - Hold WNS (ns)
     - +0.101
   * - Power, workload in steady state (mW)
     - 66.19
   * - Cells after synthesis
     - 45,956
   * - Standard-cell area (um2)
     - 926,290
   * - Timed endpoints
     - 36,813

The project's checks on the same layout: the current density check passed
(worst Metal1 rail 0.298 mA/um on VDD and 0.288 on VSS against 0.35, IR drop
at 1.25 times peak 0.576% and 0.457%), no Metal1 rail piece that the
solver's current file puts over the limit was left (``make
check-rail-pieces``), and the rail model gave 0.181 and 0.204 mA/um. The
clock trunk check failed: 13 pieces under double width on 6 trunk nets.

Diagnosis. Each narrow piece was a short jog at the default width where a
trunk wire on Metal3 or Metal4 met a rail via stack, the 4-cut stack that
joins a Metal1 cell rail to a TopMetal1 strap. The router kept the trunk's
double spacing from the stack by stepping aside on a narrow wire.

Fix (commit decccc2). The ECO stage takes out each rail via stack within a
micron of such a jog and routes those nets again on their guides, for up to
four rounds. A stack stays where its neighbour on the same rail, 20 um away,
is already out, so that no rail goes more than 40 um between feeds. A trial
of the fixed ECO stage on this layout took out 7 of the grid's rail stacks in
one round and left no narrow trunk wire; the router reported no violation,
and the flow's own timing read +0.471 ns of setup and +0.290 ns of hold at
the slow corner and +0.074 ns of hold at the fast corner. A first version
that routed the nets again through the global router sent one net along a
rail for 140 um, into eight more stacks, and was dropped. release-03 is the
first whole sign-off with the fix.
