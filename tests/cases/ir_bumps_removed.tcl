# Bumps at three times the plan's pitch, which leaves one bump on each rail
set bump_pitch 150.0
