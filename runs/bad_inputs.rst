CI checks on bad inputs
=======================

Every check that ``make ci`` runs was made to fail once on a bad input, by a
command-line override or by a scratch copy under ``build/``. The copies are not
kept in the repository. Each run used the depth-6 netlist, floorplan and
placement of the run in ``build/pd`` (see the table of runs), with the flow of
this change.

Constraints
-----------

A pattern that matches nothing. In a scratch copy of ``constraints/``, the
synchronizer name in the two open-source exceptions of ``crossings.tcl`` was
misspelled (``u_open_?_synch.meta_reg``). The floorplan stage reads the flow
SDC first and stopped::

   $ make floorplan BUILD=build/pd/bad_sdc_nomatch SDC_DIR=build/pd/bad_sdc_nomatch/constraints \
       -o build/pd/bad_sdc_nomatch/synth/angora_pcs.v
   [WARNING STA-0349] instance 'u_open_?_synch.meta_reg' not found.
   [WARNING STA-0473] no valid objects specified for -to.
   [ERROR FLW-0003] build/pd/bad_sdc_nomatch/constraints/func_hi.sdc: 4 pattern(s) match nothing.
   make: *** [Makefile:55: build/pd/bad_sdc_nomatch/floorplan/angora_pcs.odb] Error 1

An unconstrained endpoint. The two output delays on the data-path tag ports
were deleted from a scratch copy of ``functional.tcl``::

   $ make floorplan BUILD=build/pd/bad_sdc_unconstrained SDC_DIR=build/pd/bad_sdc_unconstrained/constraints \
       -o build/pd/bad_sdc_unconstrained/synth/angora_pcs.v
   unconstrained endpoint: dp_tag_p0[16]
   unconstrained endpoint: dp_tag_p0[17]
   [ERROR FLW-0004] Constraints leave 50 endpoints unchecked, see build/pd/bad_sdc_unconstrained/floorplan/check_setup_func_hi.rpt.

The same two checks run on every mode's SDC in ``make timing`` and again at the
end of the placement stage.

Macros
------

The macro check runs in the floorplan, power grid and placement stages. A
scratch script loaded the floorplan checkpoint, moved one macro and called the
flow's ``check_macros``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
   * - ``u_desc_pc0_bg1`` moved 1 nm east
     - ``Macro u_desc_pc0_bg1.u_macro is off the site grid.``
       ``[ERROR FLW-0005] 1 macro placement errors.``
   * - ``u_desc_pc0_bg1`` moved onto ``u_desc_pc0_bg0``, 37 sites east of it
     - ``Macro u_desc_pc0_bg0.u_macro overlaps u_desc_pc0_bg1.u_macro.``
       ``[ERROR FLW-0005] 1 macro placement errors.``
   * - ``u_desc_pc1_bg2`` moved 1.08 um down, onto the die margin
     - ``Macro u_desc_pc1_bg2.u_macro lies outside the core.``
       ``Macro u_desc_pc1_bg2.u_macro has 152 pins off the tracks: ...``
       ``[ERROR FLW-0005] 2 macro placement errors.``

The kit's manufacturing grid is one database unit, so no placement can miss
it. The site grid is the one that a macro can miss, and the check was added for
that reason. A column narrower than a macro (``make floorplan
WEST_STRIP_UM=-60``) stopped earlier, in ``place_macro`` itself
(``[ERROR MPL-0034] Cannot place u_desc_pc0_bg0.u_macro at (-1.62, 89.04)
(4.46, 105.84), outside of the core``).

Supply pins
-----------

A scratch script loaded the placed checkpoint, took the VSS pin of
``u_rate_ctrl.dfi_frequency_reg`` off its net and called ``check_supply``::

   Supply pin u_rate_ctrl.dfi_frequency_reg/VSS is not on a GROUND net.
   [ERROR FLW-0006] 1 supply pins unconnected.

Early sign-off
--------------

A scratch copy of the placed database without its 1,284 tap cells (the end
caps stayed)::

   $ make ci_early BUILD=build/pd PLACED=build/pd/bad_taps/place/angora_pcs.odb CI_DIR=build/pd/bad_taps/ci
   FAIL  placement    0 of 2 items passed, 8 s
           fail tapped_rows: 48.852 % (at most 2), of the rows lie over 30 um from a tap, as a row at (32.08, 19.98)
           fail taps: 37916 cells lie over 30 um from a tap: ...
   SIGNOFF FAIL angora_pcs (not signed off): 4 passed; failed: placement; ...
   make: *** [Makefile:120: ci_early] Error 1

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` on the placed design with a wrong setting, and
on a scratch copy of the placed database with one north macro mirrored in
place::

   $ make check BUILD=build/pd CORE_UTILIZATION=60 -o build/pd/place/angora_pcs.odb
   FAIL settings: utilization 60%, aspect 2, chains of 300, top layer M7
   check_floorplan: 1 failed

   $ make check BUILD=build/pd/bad_flip -o build/pd/bad_flip/place/angora_pcs.odb
   FAIL macro_place: u_desc_pc0_bg2.u_macro MX at (147.744, 89.040), bank group column 2, north edge
   check_floorplan: 1 failed

Both exited with status 2 from make.

Function checks
---------------

``signoff run signoff/angora_pcs.toml --only lock,design,bench,mutants`` gave
``SIGNOFF FAIL`` on the RTL of commit 32563a7, because 23 of 30 mutants were
caught against the 26 required (76.7%, at least 85% needed)::

   FAIL  mutants      1 of 2 items passed, 182 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

``ci_function`` runs that command and takes its exit status, so this verdict
fails ``make ci``. Pending rows in ``signoff/pending`` turn such a failure into
``SIGNOFF OPEN``, which exits 0.
