# Counter clear ECO layout settings
# New cells look for free sites this far (database units) around the cells
# that they connect to.
ECO_SITE_MARGIN := 20000

# Held routes, each with the last one's markers as obstructions or, where a
# marker came back, its held net routed as well
ECO_HELD_ATTEMPTS := 4
