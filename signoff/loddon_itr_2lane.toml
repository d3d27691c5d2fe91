include = ["signoff/loddon_itr_2lane.limits.toml", "signoff/loddon_itr_common.toml"]
design = "designs/loddon_itr_2lane.json"
patience = 6

[vars]
variant = "2lane"
