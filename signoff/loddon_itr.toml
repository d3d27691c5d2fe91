include = ["signoff/loddon_itr.limits.toml", "signoff/loddon_itr_common.toml"]
design = "design.json"
patience = 4

# The flow variant whose results are judged: 'base' is what make builds,
# others are trial variants (signoff run ... -D variant=NAME).
[vars]
variant = "base"
