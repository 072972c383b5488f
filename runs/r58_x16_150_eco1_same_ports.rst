r58: the registered offer against ECO one
=========================================

Three own checks show that the revision's registered offer (r57) gives ECO one's requests in
ECO one's cycles (doc/plan.rst, Registered write-first decision), each with bad cases that
fail for the reason they were made for. All runs at sixteen lanes on the grade's top at
6.666 ns, from the RTL.

Outputs, cycle by cycle (``make eco1-same-ports``)
--------------------------------------------------

The probed bench with ECO one's checks ran on the grade with eco/eco1.patch and with
eco/eco1_registered.patch, each run writing every change of the design's outputs with its
cycle (tb/ssq_port_trace.svh). Both passed every run, and the traces are the same byte for
byte:

.. code-block:: text

   workload: eco1 and eco1_registered give the same outputs (4377 changes)
   idle: ... (252 changes)            branch: ... (6726 changes)
   inplace: ... (28003 changes)       axi: ... (3920 changes)
   ahb: ... (5960 changes)            reset_core: ... (5542 changes)
   reset_fabric: ... (7046 changes)   limits: ... (7268 changes)
   random: ... (12129 changes)        mc: ... (10374 changes)
   random+seed=2: ... (11538 changes)
   ECO1 SAME PORTS CHECK PASSED

Bad case (``make eco1-same-ports-fault``): the grade without ECO one against ECO one, in the
in-place run, differs from line 2,692 on, and both benches pass, so the failure is the
comparison's:

.. code-block:: text

   inplace: grade and eco1 differ, first at:
   ECO1 SAME PORTS FAULT CAUGHT

Takes, cycle by cycle, in the block's bench
-------------------------------------------

In the registered revision's bench (``SSQ_ECO1_REGISTERED``), probes rebuild ECO one's two
flops from the arbiter's registers and check that every cycle's take equals ECO one's, that
the read queue is empty after a flush and that no read is taken two cycles running. All
twelve runs above passed with these probes. The counts of the derivation's cases, summed
over the runs: four waiting reached by a push 17 (16 in the in-place run), four waiting with
a take 17, a pop in the cycle that released the last entry 5, a read into an empty queue with
entries in use 133, a flush with entries in use 29, a push into a full queue 11,637. Offers
differed from ECO one's in 5 cycles, each one in which nothing could be taken.

Four waiting never lasts two cycles in the block: four waiting entries mean none is issued,
so the manager has write room and takes one at once. Of the four wrong forms of the offer in
tests/cases, the two without the pop or the push term stop the first run (workload) on the
take check (``make eco1-registered-faults``):

.. code-block:: text

   eco1 registered fault no_pop: caught in run workload
   eco1 registered fault no_push: caught in run workload
   ECO1 REGISTERED FAULTS CAUGHT

The other two (no next four-waiting term; the current four-waiting in its place) passed all
twelve runs, since the block's ports cannot show them.

The arbiters alone (``make eco1-arb-pair``)
-------------------------------------------

tb/tb_arb_pair.sv runs ECO one's arbiter and the registered one side by side on the same
random requests, flushes, responses and resets, with read and write room drawn at random
(held low for runs of cycles) and no read taken two cycles running, and compares every
cycle's takes, their address, word and last flag, and both ready outputs. Three seeds of
200,000 cycles:

.. code-block:: text

   arb pair: 200000 cycles, 0 mismatches, offers differing where nothing can be taken 198
   arb pair: cases: four waiting two cycles running 11641, four waiting by a push 3258,
     pop with the last entry released 219, read into an empty queue with entries in use 4423,
     flush with entries in use 3974
   (seeds 2 and 3 alike: 0 mismatches)
   ECO1 ARB PAIR CHECK PASSED

All four wrong forms give a mismatch within 140 cycles (``make eco1-arb-pair-faults``):

.. code-block:: text

   arb pair fault no_four_next: caught, ARB PAIR MISMATCH at cycle 138: read taken 0/1, write taken 0/0
   arb pair fault four_now: caught, ARB PAIR MISMATCH at cycle 140: read taken 1/0, write taken 0/0
   arb pair fault no_pop: caught, ARB PAIR MISMATCH at cycle 141: read taken 0/0, write taken 1/0
   arb pair fault no_push: caught, ARB PAIR MISMATCH at cycle 4: read taken 0/0, write taken 1/0
   ECO1 ARB PAIR FAULTS CAUGHT

Sign-off's own bench and mutants on the revision's RTL passed too (r57).
