# Benches of the releases with ECO 4

.PHONY: bench-eco4-r15

# Run release 1.5.1's sign-off benches at both levels
bench-eco4-r15: eco4-rtl
	$(SIGNOFF) run signoff/mfe_top_$(GRADE)_si_eco4.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_top_$(GRADE)_si_eco4
	$(SIGNOFF) run signoff/mfe_channel_$(GRADE)_si_eco4.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_channel_$(GRADE)_si_eco4
