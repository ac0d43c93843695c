Repeater pitch at SS
====================

The top's sign-off run 30 found 341 pins over the 320 ps slew limit at SS, worst 600 ps, at the far ends
of long wires over the partitions. The plan now bounds every unbuffered top wire by the length at which
its far-end slew reaches 250 ps at SS, and ``make repeater-pitch`` derives that length for each signal
layer of the top and both repeaters of the flow. The plan's "Repeater pitch" holds the table. The
weakest layer of the long wires is M4, where ``BUFx4_ASAP7_75t_R`` drives 187 um, or 176 um with 10% more
capacitance, so repair is limited to 175 um.

Method
------

scripts/repeater_pitch.tcl writes 2,784 chains of six repeaters in one netlist, one chain for each layer
(M2 to M7), repeater, wire length (40 to 500 um in 4 um steps) and capacitance scale (1.0 and 1.1). Each
wire is an RC ladder of 4 um sections with the kit's ``set_layer_rc`` values and the via stack from M1
at both ends. The static timer reads the slew at the last repeater's input, after five stages, and
stops if that slew still differs from the stage before by more than 2 ps. It times the set with three
delay calculators and keeps the shortest length of the three. The run takes about 40 seconds.

.. list-table:: Longest wire at 250 ps, kit values, by delay calculator (um)
   :header-rows: 1

   * - Layer
     - Repeater
     - dmp_ceff_elmore
     - arnoldi
     - prima
   * - M4
     - ``BUFx4``
     - 191
     - 187
     - 191
   * - M5
     - ``BUFx4``
     - 206
     - 203
     - 206
   * - M6
     - ``BUFx4``
     - 239
     - 232
     - 239
   * - M6
     - ``BUFx8``
     - 280
     - 284
     - 280
   * - M7
     - ``BUFx4``
     - 265
     - 258
     - 265

The calculators differ by up to 4%. A hand estimate for M5 agrees: at 206 um the wire has 3.98 kOhm
and 35.4 fF, and with the repeater's drive of about 1.6 kOhm (from the slope of its output slew
against load) the far-end slew comes to about 270 ps, within 10% of the timer's 250 ps.

Circuit simulation
------------------

scripts/repeater_spice.sh (``make repeater-spice``) builds the same chains from the kit's extracted
cell netlists and its SS transistor models at 0.63 V and 100 C, with each wire in 20 sections and the
via stacks at both ends, at the length that the timer gave for each layer and repeater. It reads the
slew at the fifth repeater's input. The simulator's compiled FinFET model names its devices N and takes
no W parameter, so the script copies the netlists with those two changes into the run's folder.

.. list-table:: Far-end slew at the timer's length, SS (ps)
   :header-rows: 1

   * - Layer
     - ``BUFx4``, length
     - Rise, fall
     - ``BUFx8``, length
     - Rise, fall
   * - M2
     - 140 um
     - 238.1, 215.9
     - 148 um
     - 228.6, 218.2
   * - M3
     - 172 um
     - 239.1, 216.1
     - 182 um
     - 228.7, 217.8
   * - M4
     - 187 um
     - 239.6, 206.1
     - 213 um
     - 234.4, 217.4
   * - M5
     - 203 um
     - 240.1, 207.3
     - 229 um
     - 233.1, 216.6
   * - M6
     - 232 um
     - 241.4, 201.1
     - 280 um
     - 239.7, 217.8
   * - M7
     - 258 um
     - 240.2, 203.5
     - 301 um
     - 235.6, 216.4

Every slew lies 3 to 9% under 250 ps, so none of the timer's lengths is optimistic. On M4 a first
sweep put the 250 ps point of ``BUFx4`` at about 193 um (245 ps at 190 um, 263 ps at 200 um), against
the timer's 187 um.

Kit values against the extraction
---------------------------------

scripts/wire_rc_check.py reads the routed top of run 27 and its SPEF, and fits resistance and
capacitance per um of each layer over the 3,335 nets of 60 um or more, with one resistance a via (13.3
Ohm on average). Capacitance is also taken from the nets that run at least 80% on one layer, since the
fit confuses the two vertical layers M5 and M7::

    layer   wire_mm  kit_ohm_um  fit_ohm_um  kit_fF_um  fit_fF_um  single_nets  single_fF_um
    M4         47.4       20.31       17.78     0.1894     0.2108           38        0.1981
    M5         18.8       19.30       18.74     0.1716     0.2346            0             -
    M6        245.3       11.86       10.84     0.1761     0.1855          532        0.1851
    M7        110.1       12.53       12.24     0.1470     0.1111          174        0.0975

The extracted resistance is at or below the kit's, and the capacitance of M4 and M6 about 5% above it,
so the column with 10% more capacitance covers the extraction on the layers of the long wires.

Faults seen
-----------

``make repeater-spice-case`` runs the simulation at 1.2 times the timer's lengths, and every deck was
refused, for example::

    M7     BUFx4           310      310.2      266.4
    repeater_spice: FAIL, M7 BUFx4 reaches more than 250 ps by over 5%

Given a copy of the kit's values without M4, the pitch script stopped and ``make repeater-pitch`` failed::

    Error: repeater_pitch.tcl, 45 repeater_pitch: no resistance for M4 in build/h3_case/setRC_no_M4.tcl

Given the partition's DEF with the top's SPEF, the first version of the comparison matched 189 nets by
name and printed a fit with a 1,825% residual. It now compares the design names and needs 90% of the
long nets in both files::

    wire_rc_check: FAIL, the layout is of lrc_dir and the parasitics of lrc_top

Not checked
-----------

- The wires are straight and of minimum width, with no coupling to neighbours beyond what the kit's
  values and the extraction hold.
- The crossings in the M6 band (up to 228.96 um) lie beyond the 175 um repair limit. The flow must split
  those nets at the channel sites itself and keep repair off them, which is not yet done.
