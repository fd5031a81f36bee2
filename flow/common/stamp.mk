# Content stamps. A stage depends on the stamp of its source files and
# settings, not on the files themselves. The stamp is rewritten only when
# that content changes, so a fresh checkout, whose files all carry new dates,
# rebuilds nothing that is already built. A missing source leaves a stamp
# path that no rule makes, so make stops on it.
#
#   $(call content,NAME,FILES,SETTINGS)
STAMPS := build/stamps
content = $(shell mkdir -p $(STAMPS) && { md5sum $(sort $(2)) && echo '$(3)'; } > $(STAMPS)/$(1).new 2>/dev/null \
  && { cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && rm -f $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1); } \
  && echo $(STAMPS)/$(1) || echo $(STAMPS)/$(1).missing-input)
