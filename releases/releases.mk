# RELEASE IDENTITY
# A released configuration's views name in their first line the commit that they were built
# from, which releases/sources.toml holds with what the layout and views read. The header comes
# from there and not from the last commit of whole folders, so that a file added where no release
# reads it leaves every release's views and sums as they are. A changed file that a release
# reads turns its header into "COMMIT with changed sources", and those views then differ from the
# committed ones. A group's header is the commit of its last name, so the revised views of 1.1.2
# and 1.0.2-L4, whose layouts are later than the revision, name their layouts' commits. These assignments come before the
# rules' own, and override them.
RELEASE_HEADERS := $(shell python3 scripts/release_sources.py --headers 1.0.2 1.1.2 1.0.2-L4 \
	1.0.2+revision revision+1.1.2 revision+1.0.2-L4 1.0.1-L4A)
release_header = $(subst ~, ,$(word $(1),$(RELEASE_HEADERS)))

override VIEW_COMMIT         := $(call release_header,1)
override ECO_VIEW_COMMIT     := $(call release_header,2)
override L4_VIEW_COMMIT      := $(call release_header,3)
override REVISION_COMMIT_1.0 := $(call release_header,4)
override REVISION_COMMIT_1.1 := $(call release_header,5)
override REVISION_COMMIT_L4  := $(call release_header,6)
override L4A_VIEW_COMMIT     := $(call release_header,7)
