raise-w6-0: the six-way derivative timed at 1.25 ns
===================================================

The clock raise of ``tme_w6`` starts from the final database that run release-1.2 built from d0aa357 and signed off at
1.30 ns (+13.1 ps of setup at SS, +4.5 ps of hold at FF). ``eco/w6_raise_start.tcl`` reads that database with its own
SPEF files, both corners loaded, and the func SDC with ``CORE_PERIOD_PS`` at 1250, and changes nothing. It lists the
endpoints under 0 ps and under the repair margins (30 ps for setup at SS, 10 ps for hold at FF) in classes: each port
interface, and register to register by the endpoint's unit. The run took 97 s and 3.3 GB on 4 threads, at commit
d37e277 with the fixes of the next commit to the script's group minimum and hold margin.

Setup misses by 9.8 ps on 12 endpoints, all of one class::

   w6_raise_start: slow setup under 0 ps: worst -9.8 ps, total negative -74.7 ps, 12 endpoints
   w6_raise_start: slow setup under 0 ps | input exc to register | 12 endpoints | worst -9.8 ps | exc_ready -> exc_data[82]$_DFFE_PP_/D
   w6_raise_start: fast hold under 0 ps: no endpoint

.. list-table::
   :header-rows: 1

   * - class
     - setup under 0 ps
     - setup under 30 ps
     - worst setup
     - hold under 10 ps
     - worst hold
   * - input exc to register
     - 12
     - 67
     - -9.8 ps
     - 0
     -
   * - register to register, slice glue (``pipe_exc_data``)
     - 0
     - 44
     - +4.8 ps
     - 31
     - +8.0 ps
   * - register to register, ``u_relaxed``
     - 0
     - 2
     - +23.7 ps
     - 49
     - +4.5 ps
   * - input post to register
     - 0
     - 0
     -
     - 10
     - +8.0 ps
   * - register to register, other units
     - 0
     - 0
     -
     - 108
     - +8.1 ps
   * - every class
     - 12 (TNS -74.7 ps)
     - 113
     - -9.8 ps
     - 198
     - +4.5 ps

The worst path enters at ``exc_ready`` with 687.5 ps of input delay (55% of the period plus the mean clock arrival)
and fans out to the write enables of the exception output register. Its 426 ps inside the block are the port's first
cell, a hold buffer (``hold26366``, BUFx2 RVT, 47.4 ps), then an input buffer, an AO21 and a NAND2 of RVT, and three
placement buffers in LVT that carry the enable to 26 loads each (``place17175`` BUFx3, 63.1 ps at 109.5 ps input
slew, and ``place17174`` BUFx5, 57.9 ps, with 41.1 ps of wire after it), ending in an AO21x1 of RVT at the D pin::

   Startpoint: exc_ready (input port clocked by core_clk)
   Endpoint: exc_data[82]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
        1    3.5   26.9   47.4 1119.2 v hold26366/Y (BUFx2_ASAP7_75t_R)
        1    1.4   43.3   25.2 1209.8 ^ _094675_/Y (NAND2x1_ASAP7_75t_R)
        6   18.0   81.8   63.1 1340.4 ^ place17175/Y (BUFx3_ASAP7_75t_L)
       26   31.8   92.9   57.9 1403.3 ^ place17174/Y (BUFx5_ASAP7_75t_L)
                  146.9   41.1 1444.4 ^ _098013_/A2 (AO21x1_ASAP7_75t_R)
                             -9.8   slack (VIOLATED)

The cause is the enable tree behind the port, not the port's first cell, so the repair stays behind ``hold26366``:
threshold swaps of the RVT gates, larger buffers in the enable tree, and a split of its loads. The port's pin
capacitance in the views (that of the hold buffer's input) then stays as it is. The register-to-register paths lose
the full 50 ps and keep +4.8 ps, and the 1.30 ns database's worst port and register paths are unchanged in kind, as
the plan expected (exc_ready first, at about -9.4 ps).

Hold does not depend on the period and stays at +4.5 ps, at the address pins of a relaxed way RAM (``addr_in[4]``
through one placement buffer, against the SRAM's 50 ps hold time). Faster cells on the setup paths can only shorten
hold paths, so each round repairs hold after setup with a margin of 5 ps.
