# the run record judges a stage only by the checks that suit it
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
