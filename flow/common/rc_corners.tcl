# Extraction at each corner
# The sign-off reads the kit's extraction with every capacitance scaled by
# 1.12 at the slow corner (max RC) and by 0.88 at the fast one (min RC).
# Read at nominal, four SRAM outputs that the repair had passed at 59 to
# 63 fF were 65 to 69 fF at sign-off.
proc rc_corner_spef {spef corner} {
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  set scaled [file rootname $spef]_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
  if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $scaled}]} {
    utl::error FLW 977 "no *C_UNIT 1 PF line in $spef to scale"
  }
  return $scaled
}
