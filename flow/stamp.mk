# CONTENT STAMPS
# A result that a committed script or constraint file makes depends on a
# stamp of those files' content, never on their dates: in a new checkout
# every file is new, and only a change of content redoes the step. The stamp
# is rewritten only when the hash changes, so its time tells make whether
# the result is stale. Each writer hashes into a file of its own, since two
# makes (sign-off's checks beside a build) may look at one stamp together.
# STAMP_FILES_name lists the files of build/stamps/name.sha, and
# STAMP_TEXT_name the make settings that count too.
ifndef STAMP_DIR
STAMP_DIR := build/stamps

.PHONY: stamp-force
stamp-force:

$(STAMP_DIR)/%.sha: stamp-force
	@mkdir -p $(@D)
	@test -n "$(STAMP_FILES_$*)" || { echo "stamp $*: no files listed"; exit 1; }
	@new=$@.new.$$$$; { cat $(STAMP_FILES_$*) && echo '$(STAMP_TEXT_$*)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endif
