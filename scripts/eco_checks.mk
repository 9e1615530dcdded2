# Checks of the ECO 1 top beside its sign-off run

ifndef ECO_SRC
$(error scripts/eco_checks.mk reads ECO_SRC and ECO_PATCHES: include it after eco/eco.mk)
endif

ECO_RELEASE_COMMIT := 97ef735
ECO_PARTITION_DIGESTS := eco/vrc_part_release.sha256

.PHONY: eco-partition

# Show the partition as released: no patch touches its design list, the copy holds its released
# sources, and the ECO top takes the released views. The partition's build is not remade here,
# so the digests judge the files that the ECO top reads.
eco-partition: $(ECO_SRC)/.patched
	@echo "eco1: partition unchanged"
	@$(PYTHON) scripts/partition_unchanged.py --design designs/vrc_part.json $(ECO_PATCHES:%=--patch %) \
	  --copy $(ECO_SRC) --eco-design designs/vrc_top_eco1.json --release-commit $(ECO_RELEASE_COMMIT) \
	  --config signoff/vrc_top_eco1.toml --release-config signoff/vrc_top.toml --macro vrc_part \
	  --manifest $(ECO_PARTITION_DIGESTS)
