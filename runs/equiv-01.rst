equiv-01: equivalence without a free x
======================================

The equivalence job compares the placed netlist with a word-level reference written from the RTL.
Until now the job turned an x of the reference into a don't-care whenever the reference's findings
named one, and the RTL of the freeze gave one finding::

    x Const in rbw_filter

The reference held three multiplexers with an undefined default, each feeding a hold multiplexer::

    \$pmux #(.S_WIDTH(32'd2), .WIDTH(32'd1)) _1334_ (.A(1'bx), .B({ 1'h1, 1'h0 }), ...

They came from three flops written with constants in two branches of a state machine and held in
the others: the request level of ``reg_bridge`` (set in WAIT, cleared in FORWARD) and the kernel
request and abandon flag of ``reg_file``. The undefined default is never selected, but under a
don't-care x the netlist could have taken any value there and still passed.

Each of the three is now written outside the case statement from one load condition and one value
(``bus_request`` loads ``forward_start`` when ``forward_start | capture``, and so on), which gives
the same behavior. The job now stops on any x, z, undriven, full-case or parallel-case finding and
runs with ``golden_x: free``.

.. list-table::
   :header-rows: 1

   * - RTL
     - findings (x, z, undriven, case)
     - job
   * - freeze (d624f7c), job before
     - 1 (x)
     - equivalent, with the x a don't-care
   * - freeze RTL, job after
     - 1 (x)
     - stops before the proof, exit 1
   * - current RTL, job after
     - 0
     - equivalent, exit 0, x free

The last line is ``make equivalence`` on the placed netlist of the current RTL::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, test_mode=0;
    the golden powers up in whatever state serves; control_rule: off ...

All eleven bench runs pass unchanged on the new RTL. The proof holds the scan inputs at their
functional values and leaves glitches and crossings to the crossing check, as before.
