# Sign-off of every level

SIGNOFF_STEPS := isc_unit-final isc_unit-gds isc_unit-views signoff-isc_unit $(CHECK_TARGETS) \
  isc_pair isc_pair-flat signoff-isc_pair

# A dry run (make -n) still runs the lines that call make, so it keeps their logs apart
SIGNOFF_LOGS := build/signoff/steps$(if $(findstring n,$(firstword -$(MAKEFLAGS))),-dry-run)

# Run a step with its log, and keep going whatever its status
# A step that builds on another runs only once that one has passed, so that a failed layout is not
# routed again by every later step.
signoff_step = echo "signoff: step $(1)"; mkdir -p $(SIGNOFF_LOGS); \
  if [ -z "$(3)" ] || [ "$$(cat $(SIGNOFF_LOGS)/$(3).status 2>/dev/null)" = 0 ]; then \
    { $(2) 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status; } | tee $(SIGNOFF_LOGS)/$(1).log; \
  else \
    echo "signoff: not run, since $(3) failed" | tee $(SIGNOFF_LOGS)/$(1).log; \
  fi; true

.PHONY: signoff

signoff:
	@rm -rf $(SIGNOFF_LOGS)

	@$(call signoff_step,isc_unit-final,$(MAKE) isc_unit-final)
	@$(call signoff_step,isc_unit-gds,$(MAKE) isc_unit-gds,isc_unit-final)
	@$(call signoff_step,isc_unit-views,$(MAKE) isc_unit-views,isc_unit-final)

# Run the unit's sign-off, the own checks and the pair's flow side by side, since none reads another's
# results. The pair's sign-off starts only once the unit's has ended: its levels group asks that a
# run of the unit's own has judged the unit's GDS, and fails when the two run together.
	@{ $(call signoff_step,signoff-isc_unit,signoff run signoff/isc_unit.toml -j $(JOBS) --out build/signoff/isc_unit --record); } & \
	unit_signoff=$$!; \
	{ $(foreach check,$(CHECK_TARGETS),$(call signoff_step,$(check),$(MAKE) $(check));) } & \
	{ $(call signoff_step,isc_pair,$(MAKE) isc_pair UNIT_SOURCE=unit,isc_unit-views); \
	  $(call signoff_step,isc_pair-flat,$(MAKE) isc_pair-flat UNIT_SOURCE=unit,isc_pair); } & \
	pair_flow=$$!; \
	wait $$unit_signoff $$pair_flow; \
	$(call signoff_step,signoff-isc_pair,signoff run signoff/isc_pair.toml -j $(JOBS) --out build/signoff/isc_pair --record); \
	wait

# Tabulate the steps
# A sign-off run passes only on SIGNOFF PASS, since OPEN also exits 0. A step with no status never ran.
	@failed=0; \
	printf '\n%-18s %-8s %s\n' Step Verdict "Last line"; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null); \
	  last=$$(grep -E '^(CHECK|SIGNOFF) ' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -n 1); \
	  [ -n "$$last" ] || last=$$(grep -E '^make.*\*\*\*|^signoff: not run' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -n 1); \
	  [ -n "$$status$$last" ] || last="did not run"; \
	  verdict=PASS; \
	  [ "$$status" = 0 ] || verdict=FAIL; \
	  case $$step in signoff-*) case "$$last" in "SIGNOFF PASS "*) ;; *) verdict=FAIL ;; esac ;; esac; \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	  printf '%-18s %-8s %s\n' $$step $$verdict "$$last"; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed, logs in $(SIGNOFF_LOGS)"; \
	[ $$failed -eq 0 ]
