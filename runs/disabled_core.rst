A disabled core on the DAC bus
==============================

The top's gate-level runs of the bench failed ``test=apb`` in the whole
sign-off at e588c10, on the synthesized and on the final netlist, from
every random start and from all ones. The bench's own lines::

    ERROR cycle 2268: dac_data is 7fff7fffa5a108d5 with every station off     (seed 1)
    ERROR cycle 2268: dac_data is 6be591dbf8a28e56 with every station off     (seed 2)
    BENCH FAIL (1 errors)

The RTL run from zeros passed, which is why the bench at RTL had not shown
it. The same bench on the RTL of 8509d0c, built by ``make bench-build`` and
started from random values (Verilator ``+verilator+rand+reset+2
+verilator+seed+1``), fails in the same cycle::

    ERROR cycle 2268: dac_data is 7fff7fff0bb87fff with every station off

Trace
-----

Cycle 2268 is the first cycles of test mode in ``test=apb``. STANDBY is set,
power-good never rises, and the sequencer holds the channels in reset with
their clock stopped. Printing the channel outputs and the summer each cycle
from the moment ``test_mode`` rises gave (times in ps)::

    t=16389000 raw lanes u_ch0=3c7e21c6e0dc71f2 ...  summer input 0
    t=16396000 raw lanes u_ch0=e5fa02f78ff2a212 ...  summer input 3c7e21c6e0dc71f2
    t=16403000 raw lanes u_ch0=1394015e00da279b ...  summer input e5fa02f78ff2a212
    t=16410000 raw lanes all 0                       dac_data 7fff7fff0bb87fff

Test mode opens the clamps and sets the channel reset from the ``rst_n``
port, which is high, so the channels leave reset in the same instant as
their clock starts. For three cycles their lane outputs carry the start
values of the level multiply's registers (``product_sum``,
``product_carry``, ``rounded``, ``lane``), and the summer adds them, clips
them to full scale and puts them on the DAC bus. The registers do have an
asynchronous reset, but in this run the channel reset was low from the
first instant and never fell, and with the clock stopped the simulation
models never applied it. In silicon a held reset clears them; a tester that
enters test mode without a reset pulse would still see the same garbage,
and the DAC bus should not depend on either.

Fix
---

Commit ae9430e: the summer clears a station's inputs while its shadow
enable, delayed by the four registers of the channel's level register and
multiply, is low. A disabled station adds zero whatever its channel holds,
and a station that is enabled or disabled reaches the DAC bus in the same
cycle as before, so every bench comparison is unchanged. The specification's
DAC bus section now gives the rule and its cycles (zero from ``t + 7`` after
the last enable falls, for any start state, test mode included), and the
bench checks it in every run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - 8509d0c
     - ae9430e
   * - bench ``test=apb``, RTL, random start seed 1
     - fail (cycle 2268)
     - pass
   * - bench ``test=apb``, RTL, random start seeds 2 and 3
     - pass (the register that holds the channel reset started at 1 and fell)
     - pass
   * - nine short bench tests, RTL, all ones and seeds 1 to 3
     - not run
     - 36 of 36 pass
   * - signoff gatesim, both top netlists
     - fail ``test=apb`` (e588c10)
     - see the closing run

The gate-level figure after the fix comes from the closing ``make signoff``
run and is given in its record.
