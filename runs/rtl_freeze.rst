RTL freeze
==========

The RTL is frozen at commit ``42b0c67``: the files under ``rtl/`` and the SRAM
models under ``models/`` as they stand there. From here on an RTL change needs
a reason from a report, a review row or a failing test, and a run record that
names it. The testbench can still gain tests.

No report since then has called for an RTL change. The partitions' setup and
hold misses after routing came from the port budgets and the repair flow, and
were closed there (``partition_closure.rst``). The known weaknesses below stay
as they are.

Coverage at freeze
------------------

Line and branch coverage of each level's RTL by the top-level testbench, from
``signoff run CONFIG --only coverage`` on this RTL (also a CI step now):

================  ======  ========  ================================================
Level             Lines   Branches  Run
================  ======  ========  ================================================
``emt_bank``      100%    100%      ``--only coverage``, commit ``77cf118``
``emt_frontend``  97.7%   97.0%     ``--only coverage``, commit ``77cf118``
``emt_top``       98.4%   97.6%     ``make ci`` coverage step, commit ``484fb89``
================  ======  ========  ================================================

No exclusion is used at any level.

Known weaknesses
----------------

- The engine's free-way maps turn every cycle, also when the engine is idle,
  which costs power.
- Sustained inserts at the register port's full rate fill the insert queue,
  because an insert takes about 35 to 250 cycles against one push every
  34 cycles. The port then refuses pushes, as specified.
- The RTL carried no internal assertions at freeze. They had fired from the
  random start states of the gate-level runs before any reset had acted, and
  were removed. They were put back after freeze, each armed once its domain's
  reset has come and gone, with the synthesized netlists unchanged
  (``assertions.rst``).

Outlines
--------

The partitions' and the top's outlines at freeze are stated in the
specification, section "Outlines at RTL freeze".
