r03: second whole sign-off, after the grid and bench fixes
==========================================================

The second whole sign-off, with the strengthened grid at the payload
register files, the power window on the workload's sustained traffic, the
bench waiting for the reset and the RTL fixes of r02. 27 checks passed,
the drop analysis among them. Two items failed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000636 ns (at least 0), s_axis_tdata[229] to u_ingress.data_q[229]$_DFF_P_/D; 1 of 24990 endpoints miss
           fail hold/shift/FF: -0.000636 ns (at least 0), s_axis_tdata[229] to u_ingress.data_q[229]$_DFF_P_/D; 1 of 24992 endpoints miss
   ERROR record       runs/signoff.csv has no row for xlat
   SIGNOFF FAIL xlat (not signed off): 27 passed; failed: slack, record

The hold miss is a port path with 0 ps of minimum input delay into the
ingress register, short by 0.6 ps at the fast corner once the router's
detours were extracted. It is repaired by the scripted ECO stage on the
routed database, which reads the extracted parasitics and inserts a delay
cell on that input. The record row needs a whole run with ``--record``.

The mutant check passed with 29 of 30 mutants caught overall and 17 of 20
in control logic. The three control survivors change no port behaviour
that the interface defines: the translator loading its header registers
for an exception (whose header is never written into the stream), the hit
flag of the lookup result (read only by an assertion and by the template
register's enable on a miss, whose template is never used) and an APB
access carried out twice within one access.
