AHB mutants of the second draw
==============================

The sign-off's second mutant draw (``--seed 2``) left three survivors in the
AHB slave and the core end of its handshake. They had been called
unobservable by reasoning alone. Run ``ahb-mutants`` looked for an input
sequence at the ports that tells each from the design, with a miter of the
design against a copy that carries the mutation, and answered each with a
bench case or a proof.

.. list-table::
   :header-rows: 1

   * - Mutant (draw 2)
     - Name in ``formal/``
     - Answer
   * - 108, ``'pending && !host_request'`` stuck at 1, so ``host_wdata``
       loads ``hwdata`` in every ``hclk`` cycle
     - ``wdata_load``
     - bench case ``cut_write_sweep`` in run ``reset``
   * - 111, ``core_access`` stuck at 1 in ``transfer && core_access``, so
       ``host_address`` and ``host_write`` load on every transfer
     - ``address_load``
     - proof, ``make proofs``
   * - 10, ``u_regs.u_ahb_reset_sync.first_stage`` stuck at 0, so the core
       end never sees the AHB reset
     - ``reset_seen_stuck``
     - proof, ``make proofs``

The miter
---------

``formal/ahb_mutants.sv`` holds the AHB slave, the core registers and both
reset synchronizers twice, once as designed and once with the mutation
(``formal/mutate.py`` writes the copy). It asserts in every step that both
copies drive the same ``hrdata``, ``hreadyout``, ``hresp``, ``irq`` and
``inject_*``. Those are the AHB outputs and everything that the registers
send to the rest of the unit. The events, ``rollback_active``,
``commit_step``, ``live_slots`` and ``inject_done`` are free inputs, so the
rest of the unit is covered for any behaviour. Both copies start from zeros,
as the sign-off's own mutant proofs do.

Each proof step is a rising edge of ``clk``, of ``hclk`` or of both. The
registers of each clock load only in its own steps, and the order of the
steps follows from two periods that are chosen afresh every cycle within
674 to 745 ps and 1900 to 2100 ps, from a free phase. That covers every
phase and drift within 5% of the nominal clocks. The miter keeps to these
rules and no others:

- Both resets start asserted, and each is low for at least four edges of
  each clock before it rises (the interface's minimum length, read as four
  cycles of each clock).
- Other slaves may hold ``hready`` low at any time, but from the edge that
  takes an address of this slave to the end of its data phase ``hready`` is
  this slave's ``hreadyout``, as AHB-Lite requires.
- Masters drive IDLE while ``hresetn`` is low, as AHB-Lite requires.
- ``hwdata`` is free in every cycle, also through wait states.

Before the prover runs, ``formal/share_registers.py`` lets the mutant copy
read every register of the design copy that the mutation cannot reach (33
to 46 of them, the counters among them). Such a register has the same
logic, inputs and initial value in both copies, so the two hold the same
value in every step. The prover is ``abc pdr`` under SymbiYosys. It gives
an unbounded proof or a counterexample, so no depth has to be chosen: a
proof covers sequences of any length, every AHB access across either reset
among them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Time
   * - ``reset_seen_stuck``
     - PASS (proved)
     - 30 s
   * - ``address_load``
     - PASS (proved)
     - 13 s
   * - ``wdata_load``
     - FAIL, counterexample at step 29
     - 10 s

``make proofs`` requires the first two to pass and the third to fail, and
``make ci`` runs it.

What tells each mutant apart
----------------------------

``wdata_load`` differs inside the rules. A core write has raised its
request, and ``hresetn`` falls within the next ``hclk`` cycle. The bench's
master drives ``hwdata`` to zero from the first falling ``hclk`` edge in the
reset, and the mutant loads that zero at the next rising edge. The core
takes the write data at its third ``clk`` edge after the request edge,
which comes after the next ``hclk`` edge when the first of them lags the
request by more than 582 ps (3 x 709 ps against 2000 ps). The mutant then writes
zero. Section Resets of *Interface of the speculation and rollback
unit* says: "A core write that was already requested may still take effect
within 4 clk cycles after an AHB reset begins." The new case reads that as
the write taking effect with its own data or not at all.

The case writes ``INJECT`` (lane 14 and positions 72 and 73, which arm and
flip nothing) over ``0x00f17f7f`` and drops ``hresetn`` 0.1 to 4 ns after
the request edge. It places each write against the core clock in six
windows of 118 ps, and in the last window the core serves the request after
the ``hclk`` edge at which the master first drives the reset's ``hwdata``.
After the reset ``INJECT`` must read the old or the written value. On the
RTL all 36 writes took effect and run ``reset`` passed, in 3.8 s against
3.1 s before. With the mutant put back by hand in a scratch copy the run
failed at once: "INJECT reads 00000000 after an AHB reset fell 100 ps after
its write was requested (lag 636 ps), not 00f17f7f or 00e04948".

``address_load`` and ``reset_seen_stuck`` differ only outside the rules.
The same miter, with one rule dropped or the clocks widened, gave these
verdicts:

.. list-table::
   :header-rows: 1

   * - Change to the rules
     - ``reset_seen_stuck``
     - ``address_load``
   * - none (``make proofs``)
     - proved
     - proved
   * - ``hready`` free in this slave's data phase
     - proved
     - counterexample
   * - masters may start a transfer while ``hresetn`` is low
     - proved
     - counterexample
   * - ``hclk`` at 2000 ps, core clock 709 to 1000 ps
     - proved
     - proved
   * - ``hclk`` at 2000 ps, core clock 709 to 1400 ps
     - counterexample
     - proved
   * - both clocks 100 to 4000 ps
     - counterexample
     - counterexample

The counterexamples of ``address_load`` are these:

- ``hready`` high in a wait state of a core write, with a transfer to
  another address. The mutant serves the pending write as an access to the
  new address. The design loses the pending access too (read from the RTL,
  not simulated): ``host_request`` stays high with ``pending`` low, so every
  later core access ends ERROR until an AHB reset.
- A master that starts a transfer while ``hresetn`` is low and ``hready``
  is high, in the two edges before the synchronized reset takes the slave.
  The mutant serves the pending core read as a write to ``INJECT``.
- With clocks far from nominal, the core serves a request only after the
  slave has taken the next transfer.

The counterexample of ``reset_seen_stuck`` needs a core clock much slower
than nominal. The mutant keeps an acknowledge from before an AHB reset high
for one ``hclk`` cycle longer, and a core read whose address is taken at the
third edge after ``hresetn`` rises ends ERROR where the design ends OKAY.
The interface allows either at that edge. Near the nominal clocks a request
raised before an AHB reset reaches the core no later than the reset itself,
because the request rises at the latest at the ``hclk`` edge at which the
reset does and both pass equal two-flop synchronizers. The core then serves
it in both copies, and the acknowledge falls long before the reset ends.

As a check of the register sharing, both miters were also proved without it,
in 18 minutes (``reset_seen_stuck``) and 28 minutes (``address_load``).

Proposed interface wording
--------------------------

Each line would state what the proofs assume or what the new case checks.
None is in the interface yet.

- AHB registers: "As AHB-Lite requires, ``hready`` is low from the edge that
  takes an address of this slave until ``hreadyout`` rises, and masters
  drive IDLE while ``hresetn`` is low."
- Ports: "Each clock stays within 5% of its period."
- Resets: "A core write that was already requested may still take effect,
  with its own data, within 4 ``clk`` cycles after an AHB reset begins."

Weakness found
--------------

A probe of the new case with ``hresetn`` falling before the request edge
(1.2 and 1.5 ns before it, so after the address edge and before the first
falling edge of the data phase) failed on the RTL. The write is requested
one edge later, takes the ``hwdata`` that the master drives in reset, and
``INJECT`` reads ``00000000``. The slave takes ``hwdata`` at the first
rising edge of the data phase, but sees its own reset only from the third
rising edge after ``hresetn`` falls. A core write whose data phase begins
after ``hresetn`` has fallen is therefore still requested, with whatever the
master drives on ``hwdata`` in reset. Nothing in the interface allows that
write. The case in the bench keeps to resets after the request edge, and
the probe is not part of any run.

Sign-off draws
--------------

``signoff run signoff/rbu.toml --only coverage,mutants -j 4``, with and
without ``--seed 2``, on the worktree with the new case:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all and control
     - After, all and control
     - Survivors after
   * - first (default seed)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - none
   * - second (``--seed 2``)
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 10 and 111, both proved above

Coverage stayed at 100% of lines (614) and branches (245). The sign-off
does not read the proofs, so it still lists 10 and 111 as survivors.

``rbu10``'s second draw: ``releasing``
--------------------------------------

``signoff run signoff/rbu10.toml --only mutants --seed 2`` on ``78b09e3``
(run ``releasing-proof``, 233 s) passed both items with one survivor,
mutant 3 of the draw over all modules: in ``rbu_ahb.sv``, the AHB reset
sets ``releasing`` to 1 instead of clearing it. ``releasing`` tells the
slave that an acknowledge still seen high belongs to an access of its own
that has completed, so that the next core access waits for it to fall
instead of ending ERROR. The mutant treats an acknowledge still seen high
when the AHB reset ends as such an acknowledge. While the reset lasts,
every access ends ERROR in both copies, and once the acknowledge is seen
low the mutant clears ``releasing`` at the next edge, as the design does.

Within the interface's rules the acknowledge is seen low before the reset
ends: the reset clears the request at its first synchronized edge, and the
core drops the acknowledge after two ``clk`` edges of its own synchronizer,
long before four cycles of each clock have passed. The miter above, with
the mutant as ``releasing_reset``, gave these verdicts:

.. list-table::
   :header-rows: 1

   * - Rules
     - ``releasing_reset``
     - Time
   * - as above, 8 lanes (``make proofs``)
     - PASS (proved)
     - 12 s
   * - as above, 10 lanes (``FORMAL_PARAMETERS="-G LANES=10"``)
     - PASS (proved)
     - 12 s
   * - resets low for one edge of each clock (``-G RESET_EDGES=1``)
     - FAIL, counterexample at step 35
     - 4 s

``make proofs``, which CI runs, now requires ``releasing_reset`` to pass.
The proof rests on the rules listed above, among them the interface's
minimum reset length read as four cycles of each clock. Sign-off does not
read the proofs, so its draw of seed 2 still lists mutant 3 as a survivor;
no bench case tells it apart, since within those rules it changes no output.
