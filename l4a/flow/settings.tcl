
# AREA-RECOVERED GRADE
# The outline follows the derivative's synthesized cell area by the grade's rule, 1.4 to 1 at 52%
# of the core that macros, halos and the keep-out leave (scripts/outline.py).
set die_width 1909.44
set die_height 1364.58
# At this outline the eastern lane regions reach the loop macro's halo at 60 um, 2.5 um short.
set lane_east_margin 50.0
