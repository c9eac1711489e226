Floorplan check on a damaged database
=====================================

The floorplan check (``make check-floorplan``, which runs ``flow/check_floorplan.tcl`` on the placed database) was
run once on a copy of the scaffold's placed database with two faults put in by hand: reorder bank 1 moved 5 um east
and ``cmd_valid`` moved from the north edge to the south edge.

.. code-block:: text

   openroad -exit build/flow-scratch/make_bad.tcl     # read_db, setLocation +5 um, place_pin cmd_valid at y 0.12
   FLOW_DB=build/flow-scratch/flow/bad.odb openroad -exit flow/check_floorplan.tcl

   FAIL macro_legal: macros g_bank\[2\].u_bank.u_macro and g_bank\[1\].u_bank.u_macro overlap
   FAIL pin_channels: bank gaps 21.00, -1.00, 16.00 um
   FAIL pin_sides: 1 of 2741 off their edge: cmd_valid
   12 passed, 3 failed

The script exited with 1. On the undamaged database all 15 checks pass and it exits with 0.

The outline and aspect checks, added with the fixed outline, were run on the placed database of run
make_signoff_f216b99, whose core the floorplan had sized itself:

.. code-block:: text

   FLOW_DB=<make_signoff_f216b99>/flow/place.odb openroad -exit flow/check_floorplan.tcl

   FAIL outline: core 321.246 x 160.650 um (fixed outline 333.828 x 166.860 um)
   PASS aspect: die 323.406 x 162.810 um, 1.986:1

The script exited with 1.

The aspect check was then run on a copy of the placed database of run make_signoff_234d5bd whose die was made 4 um
taller at the north edge (``odb::new_Rect`` on the die, nothing else changed):

.. code-block:: text

   openroad -exit bad_aspect.tcl     # read_db place.odb, setDieArea with yMax + 4 um, write_db bad_aspect.odb
   FLOW_DB=bad_aspect.odb openroad -exit flow/check_floorplan.tcl

   PASS outline: core 333.828 x 166.860 um (fixed outline 333.828 x 166.860 um)
   FAIL aspect: die 335.988 x 173.020 um, 1.942:1
   FAIL pin_sides: 923 of 2741 off their edge: tx_axis_tvalid, tx_axis_tready, tx_axis_tlast, ...
   14 passed, 2 failed

The script exited with 1; the north pins, left where they were, are no longer on the moved edge.
