OUT ?= $(CURDIR)/../build/model
THREADS ?= 4
export THREADS

CHECK = $(CURDIR)/check.sh $(OUT)
MESSAGES = $(CURDIR)/messages.m
PIPELINE = $(CURDIR)/pipeline.m

.PHONY: model messages pipeline variants

# the variants are small, so they run four at a time on one thread each
model:
	$(MAKE) messages
	$(MAKE) pipeline
	$(MAKE) -j 4 THREADS=1 variants

messages:
	$(CHECK) messages $(MESSAGES) pass

pipeline:
	$(CHECK) pipeline $(PIPELINE) pass

# each variant breaks one rule that the models found necessary, and must fail with the given error
VARIANTS = messages_table \
  messages_combiner \
  messages_half_line \
  messages_update \
  messages_read_after_b \
  messages_uncertain \
  messages_streamout_pair \
  pipeline_table \
  pipeline_lead \
  pipeline_release \
  pipeline_uncertain \
  pipeline_promise \
  pipeline_state_token \
  pipeline_settings \
  pipeline_skip \
  pipeline_grant_order

.PHONY: $(VARIANTS)

variants: $(VARIANTS)

messages_table:
	$(CHECK) messages_table $(MESSAGES) "merger strip table overflow" \
	  's/^  TABLE: DESCRIPTORS + CREDITS;/  TABLE: DESCRIPTORS;/'

messages_combiner:
	$(CHECK) messages_combiner $(MESSAGES) "combiner line overflow" \
	  's/^  CREDIT_COVERS_COMBINER: true;/  CREDIT_COVERS_COMBINER: false;/'

messages_half_line:
	$(CHECK) messages_half_line $(MESSAGES) "deadlock" \
	  's/^  HALF_LINE_NEEDS_NO_LINE: true;/  HALF_LINE_NEEDS_NO_LINE: false;/'

messages_update:
	$(CHECK) messages_update $(MESSAGES) "spill region overflow" \
	  's/^  CLEAR_CREDIT_ON_UPDATE: true;/  CLEAR_CREDIT_ON_UPDATE: false;/'

messages_read_after_b:
	$(CHECK) messages_read_after_b $(MESSAGES) "line read before its write response" \
	  's/^  READ_AFTER_B: true;/  READ_AFTER_B: false;/'

messages_uncertain:
	$(CHECK) messages_uncertain $(MESSAGES) "beat of a strip the merger does not hold" \
	  's/^  WAIT_FOR_UNCERTAIN: true;/  WAIT_FOR_UNCERTAIN: false;/'

messages_streamout_pair:
	$(CHECK) messages_streamout_pair $(MESSAGES) "deadlock" \
	  's/^  STREAMOUT_PAIR_HELD: true;/  STREAMOUT_PAIR_HELD: false;/'

pipeline_table:
	$(CHECK) pipeline_table $(PIPELINE) "merger strip table overflow" \
	  's/^  TABLE: DESCRIPTORS + 1;/  TABLE: DESCRIPTORS;/'

pipeline_lead:
	$(CHECK) pipeline_lead $(PIPELINE) "certain allowance found no beat" \
	  's/^  DESC_LEAD: 2;/  DESC_LEAD: 3;/' \
	  's/^  LAST_SCENARIO: 2;/  LAST_SCENARIO: 0;/'

pipeline_release:
	$(CHECK) pipeline_release $(PIPELINE) "no deadlock" \
	  's/^  RELEASE_UNUSED: true;/  RELEASE_UNUSED: false;/' \
	  's/^  FIRST_SCENARIO: 0;/  FIRST_SCENARIO: 1;/' 's/^  LAST_SCENARIO: 2;/  LAST_SCENARIO: 1;/'

pipeline_uncertain:
	$(CHECK) pipeline_uncertain $(PIPELINE) "beat of a strip the merger does not hold" \
	  's/^  WAIT_FOR_UNCERTAIN: true;/  WAIT_FOR_UNCERTAIN: false;/'

pipeline_promise:
	$(CHECK) pipeline_promise $(PIPELINE) "lost cycle at a source switch" \
	  's/^  PROMISE_ONLY_CERTAIN: true;/  PROMISE_ONLY_CERTAIN: false;/'

pipeline_state_token:
	$(CHECK) pipeline_state_token $(PIPELINE) "lost cycle at a source switch" \
	  's/^  STATE_TOKEN_WITH_NEXT: true;/  STATE_TOKEN_WITH_NEXT: false;/'

pipeline_settings:
	$(CHECK) pipeline_settings $(PIPELINE) "setting of another token" \
	  's/^  SETTINGS_TRAVEL: true;/  SETTINGS_TRAVEL: false;/' \
	  's/^  FIRST_SCENARIO: 0;/  FIRST_SCENARIO: 1;/' 's/^  LAST_SCENARIO: 2;/  LAST_SCENARIO: 1;/'

pipeline_skip:
	$(CHECK) pipeline_skip $(PIPELINE) "grant while a grant stands" \
	  's/^  SKIP_WITH_LAST_REQUEST: true;/  SKIP_WITH_LAST_REQUEST: false;/'

pipeline_grant_order:
	$(CHECK) pipeline_grant_order $(PIPELINE) "skip outside a grant" \
	  's/^  SKIP_AFTER_GRANT: true;/  SKIP_AFTER_GRANT: false;/'
