# Protocol models

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
CHECK = BUILD=$(BUILD) THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) sh murphi/check.sh

# A variant runs on one thread, so that its search order, and so the error
# trace that it stops on, is the same in every run.
VARIANT_CHECK = BUILD=$(BUILD) THREADS=1 TIME_LIMIT=$(TIME_LIMIT) sh murphi/check.sh

.PHONY: model messages pipeline pipeline_address pipeline_reset clean

model: messages pipeline pipeline_address pipeline_reset

# message model: the rules, then each rule as first written, which must fail
messages:
	$(CHECK) window_messages messages_data pass ADDRS=1 CYCLES=3 SEGMENTS=1 RESETS=0 PROGRESS=0
	$(CHECK) window_messages messages_four pass ADDRS=1 CYCLES=4 ACCESSES=1 SEGMENTS=1 RESETS=0 PROGRESS=0
	$(CHECK) window_messages messages_owner pass ADDRS=2 CYCLES=2 SEGMENTS=1 RESETS=0 PROGRESS=0
	$(CHECK) window_messages messages_split pass ADDRS=2 CYCLES=2 ENTRIES=2 LATER_CAP=1 SEGMENTS=3 RESETS=0 PROGRESS=0
	$(VARIANT_CHECK) window_messages messages_split_reached "split reached" ADDRS=2 CYCLES=2 ENTRIES=2 LATER_CAP=1 SEGMENTS=3 RESETS=0 PROGRESS=0 VARIANT=8
	$(CHECK) window_messages messages_reset pass ADDRS=1 CYCLES=2 SEGMENTS=1 RESETS=1 PROGRESS=1
	$(VARIANT_CHECK) window_messages messages_r1 "write overtakes" ADDRS=1 CYCLES=2 SEGMENTS=1 RESETS=0 PROGRESS=0 VARIANT=1
	$(VARIANT_CHECK) window_messages messages_r2 "read of B while A" ADDRS=1 CYCLES=2 SEGMENTS=1 RESETS=0 PROGRESS=0 VARIANT=2
	$(VARIANT_CHECK) window_messages messages_early_read "two bank reads of one address in one cycle" ADDRS=1 CYCLES=2 SEGMENTS=1 RESETS=0 PROGRESS=0 VARIANT=3
	$(VARIANT_CHECK) window_messages messages_stamp deadlock ADDRS=1 CYCLES=2 SEGMENTS=1 RESETS=0 PROGRESS=0 VARIANT=6
	$(CHECK) window_messages messages_share pass ADDRS=2 CYCLES=3 SEGMENTS=2 RESETS=0 PROGRESS=0 SCRIPT=1
	$(VARIANT_CHECK) window_messages messages_share_open "within the limit splits" ADDRS=2 CYCLES=3 SEGMENTS=2 RESETS=0 PROGRESS=0 SCRIPT=1 VARIANT=7
	$(CHECK) window_messages messages_continuation pass ADDRS=4 CYCLES=1 ACCESSES=4 ENTRIES=3 LATER_CAP=0 SEGMENTS=3 RESETS=0 PROGRESS=0 SCRIPT=2
	$(VARIANT_CHECK) window_messages messages_continuation_free "write overtakes" ADDRS=4 CYCLES=1 ACCESSES=4 ENTRIES=3 LATER_CAP=0 SEGMENTS=3 RESETS=0 PROGRESS=0 SCRIPT=2 VARIANT=4

# pipeline model: the design as built, then each stall or bypass removed
pipeline:
	$(CHECK) window_pipeline pipeline_one_address pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 BUBBLES=2
	$(CHECK) window_pipeline pipeline_order_change pass SWAP=1 ENTRIES=2 POOL=1 LATER_LIMIT=0 BUBBLES=1
	$(CHECK) window_pipeline pipeline_pools pass SWAP=0 ENTRIES=4 POOL=2 LATER_LIMIT=1 BUBBLES=1
	$(CHECK) window_pipeline pipeline_two_addresses pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 ADDRS=2 ACCESSES=1 BUBBLES=2
	$(CHECK) window_pipeline pipeline_same_bank pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 ADDRS=2 ACCESSES=1 BUBBLES=2 SAME_BANK=1
	$(CHECK) window_pipeline pipeline_three_cycles pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 CYCLES=3 ACCESSES=1 BUBBLES=2
	$(CHECK) window_pipeline pipeline_split pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 ADDRS=3 CYCLES=1 SEGMENTS=3 BUBBLES=1
	$(VARIANT_CHECK) window_pipeline pipeline_split_reached "split reached" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 ADDRS=3 CYCLES=1 SEGMENTS=3 BUBBLES=1 VARIANT=7
	$(VARIANT_CHECK) window_pipeline pipeline_no_bypass "one entry per address" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 BUBBLES=2 VARIANT=1
	$(VARIANT_CHECK) window_pipeline pipeline_early_read "two bank reads of one address in one cycle" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 BUBBLES=2 VARIANT=2
	$(VARIANT_CHECK) window_pipeline pipeline_reoffer "allocation of an entry in use" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 BUBBLES=2 VARIANT=3
	$(VARIANT_CHECK) window_pipeline pipeline_no_barrier "write overtakes" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 CYCLES=3 ACCESSES=1 BUBBLES=2 VARIANT=4
	$(VARIANT_CHECK) window_pipeline pipeline_own_read "read does not see pre-cycle contents" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 BUBBLES=2 VARIANT=5
	$(VARIANT_CHECK) window_pipeline pipeline_early_close "read without a reply" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 BUBBLES=2 VARIANT=6

# pipeline model with the per-address order between cycles, then each link removed
# The four-cycle size holds A and A+3 in the window with one address, whose
# tags are one apart.
FOUR_SIZE = SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=1 ADDRS=1 CYCLES=4 ACCESSES=1 RUN_ACCESSES=2 BUBBLES=1 ADDRESS_ORDER=1

pipeline_address:
	$(CHECK) window_pipeline pipeline_address_one pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 BUBBLES=2 ADDRESS_ORDER=1
	$(CHECK) window_pipeline pipeline_address_late pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=1 CYCLES=3 ACCESSES=1 BUBBLES=2 ADDRESS_ORDER=1
	$(CHECK) window_pipeline pipeline_address_pools pass SWAP=0 ENTRIES=4 POOL=2 LATER_LIMIT=1 BUBBLES=1 ADDRESS_ORDER=1
	$(CHECK) window_pipeline pipeline_address_two pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 ADDRS=2 ACCESSES=1 BUBBLES=2 ADDRESS_ORDER=1
	$(CHECK) window_pipeline pipeline_address_same_bank pass SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 ADDRS=2 ACCESSES=1 BUBBLES=2 SAME_BANK=1 ADDRESS_ORDER=1
	$(VARIANT_CHECK) window_pipeline pipeline_late_link "write overtakes a read" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=1 CYCLES=3 ACCESSES=1 BUBBLES=2 ADDRESS_ORDER=1 VARIANT=8
	$(VARIANT_CHECK) window_pipeline pipeline_clock_link "write overtakes" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=1 CYCLES=3 ACCESSES=1 BUBBLES=2 ADDRESS_ORDER=1 VARIANT=9
	$(VARIANT_CHECK) window_pipeline pipeline_open_read "read of B while A is open" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=1 CYCLES=3 ACCESSES=1 BUBBLES=2 ADDRESS_ORDER=1 VARIANT=10
	$(VARIANT_CHECK) window_pipeline pipeline_stale_link "a link points at the entry" SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=1 CYCLES=3 ACCESSES=1 BUBBLES=2 ADDRESS_ORDER=1 VARIANT=11
	$(CHECK) window_pipeline pipeline_address_four pass $(FOUR_SIZE)
	$(VARIANT_CHECK) window_pipeline pipeline_tag_alias "a link points at the entry" $(FOUR_SIZE) VARIANT=13

# pipeline model with the per-address order and a reset at any clock, then
# each memory check with the claim or the rule that it must reject
RESET_SIZE = SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 ADDRS=2 CYCLES=3 ACCESSES=1 RUN_ACCESSES=2 BUBBLES=1 ADDRESS_ORDER=1 RESETS=1
RESET_SPLIT_SIZE = SWAP=0 ENTRIES=2 POOL=1 LATER_LIMIT=0 ADDRS=3 CYCLES=1 SEGMENTS=3 BUBBLES=1 ADDRESS_ORDER=1 RESETS=1

pipeline_reset:
	$(CHECK) window_pipeline pipeline_reset_two pass $(RESET_SIZE)
	$(CHECK) window_pipeline pipeline_reset_split pass $(RESET_SPLIT_SIZE)
	$(VARIANT_CHECK) window_pipeline pipeline_reset_proof_one "a reply proves a write that has not issued" $(RESET_SIZE) PROOF_DISTANCE=1
	$(VARIANT_CHECK) window_pipeline pipeline_reset_write_order "a word returns to an older cycle's value" $(RESET_SIZE) VARIANT=12 ORDER_CHECKS=0
	$(VARIANT_CHECK) window_pipeline pipeline_reset_in_flight "a word after the reset holds a value outside the stated set" $(RESET_SIZE) MEMORY_CLAIM=1 RESET_LOSES=0
	$(VARIANT_CHECK) window_pipeline pipeline_reset_granted "a word after the reset holds a value outside the stated set" $(RESET_SIZE) MEMORY_CLAIM=2
	$(VARIANT_CHECK) window_pipeline pipeline_reset_split_write "a word after the reset holds a value outside the stated set" $(RESET_SPLIT_SIZE) MEMORY_CLAIM=3

clean:
	rm -rf $(BUILD)
