
# AREA-RECOVERED GRADE
# The outline follows the derivative's synthesized cell area by the grade's rule, 1.4 to 1 at 52%
# of the core that macros, halos and the keep-out leave (scripts/outline.py).
set die_width 1987.20
set die_height 1417.50
