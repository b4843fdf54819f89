calcorr
=======

``calcorr`` is the noise-injection calibration correlator of a 16-channel
L-band synthetic-aperture radiometer, in IHP SG13G2 at 135 MHz. It realigns
sixteen receiver streams, correlates each against the noise reference for the
four switching states of the correlated noise source, and returns the sums as
packets over a 32-bit link.

The manual has five chapters.

* `Plan <plan.html>`_ is the specification of the implementation: data flow,
  clocks and modes, derived sizes and margins, floorplan, clock tree and power
  grid.
* `Interface <interface.html>`_ gives what is seen at the ports: sample path,
  Walsh sequence, packets, registers, resets and test access.
* `Microarchitecture <microarchitecture.html>`_ fixes the modules and the
  signals between them.
* `Design review <design_review.html>`_ lists the faults found in the plan,
  their fixes and the runs planned for them.
* `Integration notes <integration.html>`_ are for the chip integrator: views,
  pins, supplies and tap currents, keep-outs, clocks, resets, port timing,
  the link, power, scan and memory BIST.
