A port without its buffer
=========================

What was found
--------------

The first whole sign-off runs of ``alpm_1250`` and ``alpm_1250_eco`` after
the 1.25 GHz grade took the 1.125 GHz grade's pins (``../alpm_1250/pins.rst``)
failed one item of the ``electrical`` check, the rest passing::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: upd_valid

Cause
-----

Placement puts a buffer at every signal port of both levels. In that
layout the buffer on ``upd_valid`` was still there after placement (the
port drove one repair buffer), but the setup repair after the clock tree,
which took out 290 buffers and rebuilt 30 cones of logic on that run, took
it out as well and wired the port straight into the two gates that the
rebuilt cone made (an AND2 and a NAND2 of the update engine's input
handshake). Nothing after that stage put a buffer back. The same repair
on the 1.125 GHz layouts and on the 1.25 GHz grade's earlier layouts had
left every port buffer in place, so the fault depends on which buffers
the repair picks, not on the grade.

Fix
---

After each setup repair of both levels (at the clock tree and at global
route), ``mend_port_buffers`` in ``flow/common.tcl`` finds every input port
whose net reaches anything but buffers and every output port not driven by
a buffer, and puts a buffer (BUFx4) on that net beside the pin; hold repair
and legalisation follow as before. It prints what it mended at each call.

After
-----

- 1.25 GHz top: ``upd_valid`` mended at the clock tree stage (one buffer);
  every other call of both levels mended nothing. The top's final report
  went from +37.7 / +9.7 ps (setup / hold) to +37.5 / +10.3 ps, 8,539 to
  8,551 cells.
- 1.125 GHz grade: nothing mended at any call, and both levels' final
  layouts are bit-identical to those before the change (slice
  ``final.def`` sha256 ``75555dcd...``, top ``026a3adc...``).
- The ``electrical`` check of the rebuilt ``alpm_1250`` and
  ``alpm_1250_eco`` passes (``../signoff.csv`` and ``../make_signoff.rst``).
