# a flow setting that lets signals route on M9
dict set settings MAX_ROUTING_LAYER M9
