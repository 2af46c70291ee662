# Mealworm-WAE density sign-off
# The kit's density rules on the filled layout, run with --only drc beside the whole sign-off of
# signoff/wae.toml, whose files and settings it takes.
include = ["signoff/wae.toml"]

[decks]
density = true
