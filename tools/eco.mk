# ECOS
# The ECO scripts in eco/ are kept for the next ECO, which works on the 2.0 database. The 1.1 and 1.2 chains
# (1.0 rebuilt against its hash, each patch laid in turn) are built from their tags.
.PHONY: eco_cases

# The ECO's own checks against inputs that must fail them
eco_cases:
	python3 eco/cases/run.py
