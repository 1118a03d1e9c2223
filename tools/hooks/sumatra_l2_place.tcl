# laypnr: more setup repair rounds, and new logic placed again, for the long status and arbiter paths
set_effort high
