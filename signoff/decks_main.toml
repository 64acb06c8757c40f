# DECKS: THE MAIN RULES
# Every level's configuration includes this file unless it is run with
# -D decks=full. The kit's main DRC rules run on every sign-off run; its
# extra rules run on one core for over an hour at this die size, so the
# whole sign-off leaves them out, as a release run of this size does, and
# make extra-rules runs them at every level (signoff/decks_full.toml).
[decks]
extra_rules = false
