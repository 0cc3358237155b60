# CONTENT STAMPS
# A stamp holds the digests of a stage's input files and is written again only when one of
# them changes, so a stage runs again when its inputs' content changes, not their dates. The
# digests go to a file named by the shell's process, so two makes can check one stamp at once.

.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,FILES)
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$ && if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef
