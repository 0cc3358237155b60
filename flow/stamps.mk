# CONTENT STAMPS
# A stamp holds the digests of a stage's input files and is written again only when one of
# them changes, so a stage runs again when its inputs' content changes, not their dates. The
# digests go to a file named by the shell's process, so two makes can check one stamp at once.
# Files are named from the repository root, so that a build folder moved to another clone
# keeps its stamps and reruns nothing.

.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,FILES)
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(patsubst $(CURDIR)/%,%,$(2)) > $$@.$$$$$$$$ && if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef
