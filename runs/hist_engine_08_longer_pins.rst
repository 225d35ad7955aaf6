hist_engine run 08: longer side pins, a failed fix
==================================================

Run 08 was run 07 with every pin 0.2 um long instead of 0.084 um, to cover
the 14 nm gap that broke the M4 spacing rule at ``lit_in_valid``. Its own
figures were close to run 07's (setup +43.8 ps at SS and hold +15.0 ps at FF
on the flow's extraction, flat timing passed in both modes). The sign-off run
was stopped after its first results, because two checks had already failed:

.. code-block:: text

   fail slew/func/TT: 85.925 ps (at most 60), u_sensor_interface.reading_hold_q[9]_reg/CLK; 19 of 2139 pins over
   fail shorts: 1 shorts: VSS to lit_in_valid on M4 at 0.118 88.566 um

- The longer pin reached the VSS via pad of the west margin's M5 pair, which
  starts 0.098 um from the die's edge. The gap of run 07 was not between the
  pin and its own wire, as first read, but between the pin and that pad.
- The new placement moved the sensor-domain registers differently, and the
  stray-register step moved the leaf with the sensor macro's clock pin onto
  its neighbour (see run 07).

The pin length went back to the default, and the next fixes are the margin
pairs' position and the stray-register step's idea of a leaf.
