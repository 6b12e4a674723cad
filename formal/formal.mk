# property proofs of the op issue and the stamp banks' op queues
FORMAL_BUILD ?= build/formal

include formal/top/top.mk
include formal/slice/slice.mk

.PHONY: formal

formal: formal-top formal-slice
