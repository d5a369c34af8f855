CC = cc
CFLAGS = -O2 -std=c11 -Wall -Wextra
BUILD = ../build/model
CASES = ../tests/cases
GENERATOR = $(BUILD)/tmcc_cases

.PHONY: all cases check sweep clean

all: $(GENERATOR)

$(GENERATOR): tmcc_cases.c tmcc_model.c tmcc_model.h ldpc_schedule.h
	mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ tmcc_cases.c tmcc_model.c -lm

cases: $(GENERATOR)
	mkdir -p $(CASES)
	$(GENERATOR) cases $(CASES)

check: $(GENERATOR)
	$(GENERATOR) check

sweep: $(GENERATOR)
	$(GENERATOR) sweep

clean:
	rm -rf $(BUILD)
