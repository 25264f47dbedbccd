.. ============================================================================
.. handoff_sdc.rst: stand-alone SDC in the hand-off
.. ============================================================================

===============================
Stand-alone SDC in the hand-off
===============================

1. Cause
========

``make handoff`` wrote each level's mode file with only its ``constraints/`` sources inlined. The partitions' files
still set ``bus_loads`` to a file under ``constraints/``, which the hand-off folder does not hold, and every
level's file still sourced the sign-off command's installed helper and took the port budgets' reference from
``at_mean_arrival``. In a session without that helper the file stops. With it, the helper gives the register
nearest the mean clock arrival only once the clock is propagated or ``clock_tree_built`` is set; otherwise every
port budget counts from the ideal clock edge, 185.6 ps (link), 280.3 ps (memory) and 336.6 ps (top) earlier at
SS than the mean arrival at the register that sign-off used. Read alone on the link partition's final netlist, the old file stops:

.. code-block:: text

   inlined.sdc: line 46 needs another file: source $bus_loads
   inlined.sdc: line 50 needs another file: source /opt/signoff/sdc.tcl
   inlined.sdc: line 51 needs another file: set outside [at_mean_arrival core_clk]
   inlined.sdc: 0 lines set the budget reference, not one
   inlined.sdc: read_sdc stopped: Error: inlined.sdc, 47 couldn't read file "constraints/hxu_link_bus_loads.sdc": no such file or directory
   inlined.sdc: FAIL, 5 faults

2. Change
=========

For each level, ``make handoff`` now runs sign-off's timing group (``signoff run --only slack``, again whenever
the level's final DEF, constraints or sign-off configuration change) and takes, for each mode, the one register
that sign-off's session at SS used as the ``-reference_pin`` of every port delay, from the constraints as its timer
held them (``timing/MODE/SS/effective.sdc``). ``checks/handoff_sdc.py`` then writes the mode file with every file
that it sources written in, the bus loads among them, and the helper's two lines replaced by that register:

.. code-block:: text

   # Port budgets count from the register that sign-off took nearest the mean clock
   # arrival of the routed tree at SS.
   set outside [list -clock core_clk -reference_pin [get_pins {u_port_p.u_rx.u_fifo.stored\[8\]$_SDFF_PP0_/CLK}]]

A reference pin, rather than its arrival as a number, keeps the budget at that register in any session. With
the clock propagated, at any corner, the budgets count from its arrival there. With an ideal clock they count from
the edge, as the registers then do. Each written file is then read alone by ``checks/handoff_sdc_alone.tcl`` in a
fresh OpenSTA session, started in an empty folder, with the level's final netlist and Liberty at SS (the
partitions' hand-off views at the top). A read that stops, any warning of the timer (an object that matches
nothing among them), a line that sources a file or names the helper, and a file without exactly one line setting
the reference fail it, and so fail ``make handoff``. The manifest names ``checks/handoff_sdc.py`` as the
generator of the SDC files.

3. Result
=========

``make handoff`` on the build of commit 66df4b0 wrote the six files, and each read alone:

.. code-block:: text

   hxu_link_func.sdc: pass, 0 faults
   hxu_link_shift.sdc: pass, 0 faults
   hxu_mem_func.sdc: pass, 0 faults
   hxu_mem_shift.sdc: pass, 0 faults
   hxu_top_func.sdc: pass, 0 faults
   hxu_top_shift.sdc: pass, 0 faults

Sign-off's timing group read the same slack as the release build at every level: link setup +20.6 ps and hold
+7.5 ps, memory +1.6 ps and +5.1 ps, top +105.2 ps and +8.5 ps. The registers that its sessions took are given in
the following table, with the late and early arrival of the SS register in the hand-off SDC's own sessions.

========  ====================================================  ====================  ====================================================
Level     Register at SS, in the hand-off SDC                   Late at SS / FF (ps)  Register of sign-off's session at FF
========  ====================================================  ====================  ====================================================
hxu_link  ``u_port_p.u_rx.u_fifo.stored[8]$_SDFF_PP0_``         198.7 / 126.5         ``u_port_p.u_rx.u_fifo.entries[12][55]$_DFFE_PP_``
hxu_mem   ``g_ret[2].u_ret.u_queue.entries[0][197]$_DFFE_PP_``  299.1 / 219.4         ``g_ret[2].u_ret.u_queue.entries[2][113]$_DFFE_PP_``
hxu_top   ``u_write.take_payload[217]$_DFF_P_``                 358.2 / 228.3         ``u_write.out_payload[290]$_DFFE_PP_``
========  ====================================================  ====================  ====================================================

Both modes take the same registers at every level. Sign-off's session at FF takes another register than at SS,
because each session takes the one nearest its own corner's mean.

``make handoff-compare`` reads the port slacks of both in OpenROAD on sign-off's parasitics of each corner: the
constraints as sign-off's timer held them (its ``effective.sdc``) and the hand-off SDC, each in a session of its
own. The worst port slack of each, the largest difference at any port and the number of ports that differ by more
than 0.05 ps are given in the following table (the clock port left out, since its slack is that of paths through
the clock tree).

==========  ======  ======================  ========  ==================================  =========
Level       Mode    Setup at SS, sign-off   Hand-off  Hold at FF, sign-off / hand-off     Largest
                    (ports over 0.05 ps)              (ports over 0.05 ps)                at FF
==========  ======  ======================  ========  ==================================  =========
hxu_link    func    +20.65 (0 of 891)       +20.65    +7.74 / +5.76 (891 of 891)          1.98
hxu_link    shift   +9,020.65 (0)           same      +7.74 / +5.76 (689)                 1.98
hxu_mem     func    +1.61 (0 of 4,575)      +1.61     +5.14 / +9.75 (3,039 of 4,575)      4.61
hxu_mem     shift   +10.48 (0)              same      +5.14 / +9.75 (3,039)               4.61
hxu_top     func    +105.22 (0 of 1,684)    +105.22   +9.48 / +5.15 (1,684 of 1,684)      4.33
hxu_top     shift   +5,667.37 (0)           same      +9.48 / +5.15 (1,684)               4.33
==========  ======  ======================  ========  ==================================  =========

At SS every port reads the same setup slack to 0.05 ps, and the worst figures are those of sign-off's own slack
group (link +20.6 ps, memory +1.6 ps, top +105.2 ps). At FF the hand-off SDC counts from the SS register, which
arrives up to 4.6 ps from sign-off's FF register, so inputs move one way and outputs the other. The memory
partition's worst hold port reads 9.75 ps in the hand-off against 5.14 ps in sign-off, and the top's 5.15 ps
against 9.48 ps. From the report of the memory partition:

.. code-block:: text

   mode   corner check   ports  constraints   handoff  largest difference  port                     over 0.05
   func   ss     setup    4575         1.61      1.61               -0.00  spn_t_data[106]                  0
   func   ff     hold     4575         5.14      9.75               -4.61  spn_x_data[360]               3039
   HANDOFF SDC MATCHES at SS: hxu_mem, at FF up to 4.61 ps apart

4. Failing case
===============

``make handoff-sdc-broken`` reads two bad files alone on the link partition: the mode file with only its
``constraints/`` sources inlined, as ``make handoff`` wrote it before (section 1), and a written file with one
port renamed. Both must fail:

.. code-block:: text

   inlined.sdc: FAIL, 5 faults
   inlined: failed as expected
   unmatched.sdc: Warning 366: unmatched.sdc line 278, port 'spn_valid_absent' not found.
   unmatched.sdc: FAIL, 1 faults
   unmatched: failed as expected

5. Not done
===========

The hand-off SDC is exact at SS only. OpenSTA keeps one reference pin for a port's delays, so the maximum and
minimum delays of a port cannot count from two registers: set twice, the second pin served both. At FF a session
with the hand-off SDC reads hold up to 4.61 ps apart from sign-off, optimistic on the memory partition's worst
input and pessimistic on the top's worst output, and neither TT nor hold at SS nor setup at FF was compared.

The comparison's sessions are OpenROAD sessions of this project that read sign-off's parasitics and its timer's
constraints, not sign-off's own slack reports. The stand-alone read judges the file as read with SS Liberty; it
times nothing. The three sign-off timing runs of this build were started by hand with the same command as the
target (two threads; 5.5, 10.8 and 3.7 minutes) and moved into the hand-off folder, where ``make handoff`` found
them newer than their inputs and used them. ``make handoff`` redid the partitions' GDS and routed views of the
copied build, because the checkout was newer than the copy; they came out the same to the byte.
