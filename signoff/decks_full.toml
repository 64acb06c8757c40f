# DECKS: THE MAIN AND THE EXTRA RULES
# make extra-rules runs each level's configuration with -D decks=full, so
# that its drc check reads the kit's extra rules as well as its main ones.
# The density rules stay out at every level: they apply to the filled
# chip, and the chip adds the fill.
[decks]
extra_rules = true
