include = ["signoff/stlb.limits.toml", "signoff/stlb.common.toml"]
design = "build/mutants/$mutant/design.json"

# A copy of the sources with one mutant of invalidation kind 5 (make bench-bad), for the bench only.
[vars]
mutant = "none"
