# SPEED GRADES
# The core clock's period of each grade, in ns. Each grade's constraints,
# design descriptions, bench clock, flow targets and power runs take their
# period from these lines: scripts/grades.py writes the grades' files from
# them, and make reads them directly.
GRADES := 7500 8533
GRADE_PERIOD_NS_7500 := 1.0667
GRADE_PERIOD_NS_8533 := 0.9375

# One layout of each level serves both grades. It is closed at the faster one.
LAYOUT_GRADE := 8533

# The mission's grade keeps the plain names (ctr_part, ctr_top); the files of
# every other grade carry the grade after the level's name.
BASE_GRADE := 7500
