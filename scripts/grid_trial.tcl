# Grid trial: a routed top with its power grid built again by another grid
# script, for the IR drop and current density check (scripts/ir_em.py) alone.
# The placement stays; signal wires are left out, since the check reads only
# the supply nets. The result is no flow database and goes to no other stage.
#
#   GRID_TRIAL_IN=build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.odb \
#   GRID_TRIAL_OUT=build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/9_grid_trial.odb \
#   GRID_TRIAL_PDN=flow/rxfe_top/pdn.tcl openroad -exit -no_splash scripts/grid_trial.tcl
#
# Then link 6_final.sdc and 6_final.spef as 9_grid_trial.sdc and .spef, and run
# ir_em.py with --stage 9_grid_trial and a power report whose database entry
# names the trial's file and hash.
#
# The supply nets' pins are taken out with their wires: with the old TopMetal2
# pin shapes left in place, pdngen drew 18 of the 35 TopMetal2 straps of each net.

read_db $::env(GRID_TRIAL_IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
source $::env(GRID_TRIAL_PDN)
pdngen
write_db $::env(GRID_TRIAL_OUT)
