# The run ends by the checks that suit its stage: a placement that is not
# yet legal or a clock that is not yet built must not fail the stage.
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
