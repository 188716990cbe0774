# Release 1.2: spare cells added to the routed block of release 1.1
