#ifndef TMCC_MODEL_H
#define TMCC_MODEL_H

#include <stddef.h>
#include <stdint.h>

#define TMCC_GROUP_SIZE 374
#define TMCC_GROUPS 93
#define TMCC_INFO_GROUPS 33
#define TMCC_CODEWORD_BITS 34782
#define TMCC_BCH_BITS 12342
#define TMCC_BCH_PARITY_BITS 192
#define TMCC_BCH_T 12
#define TMCC_BCH_BASE_CYCLES 12983
#define TMCC_TMCC_BITS 12150
#define TMCC_PACKET_WORDS 380
#define TMCC_LANES 17
#define TMCC_LAYERS_PER_ROW 22
#define TMCC_POSTERIOR_WORDS 2046
#define TMCC_HYPOTHESES 16
#define TMCC_SYNC_LENGTH 32
#define TMCC_MISS_LIMIT 4
#define TMCC_PEAK_WINDOW 8

struct tmcc_config {
    uint32_t sync_word;
    int slot_length;
    int slot_count;
    int pilot_offset;
    int pilot_length;
    int tmcc_offset;
    int tmcc_length;
    int threshold;
    int llr_scale;
    int max_iterations;
    int ews_position;
};

struct tmcc_lock {
    long symbol;
    long lost;
    int hypothesis;
};

struct tmcc_bch_result {
    int success;
    int errors;
    int positions[TMCC_BCH_T];
    int cycles;
};

struct tmcc_codeword {
    long symbol;
    int8_t llr[TMCC_CODEWORD_BITS];
    uint8_t hard[TMCC_BCH_BITS];
    int iterations;
    int converged;
    struct tmcc_bch_result bch;
    int ews_bit;
    int ews_flag;
    uint32_t decode_result;
    uint32_t packet[TMCC_PACKET_WORDS];
    int packet_error;
};

enum tmcc_sync_state {
    TMCC_SEARCH,
    TMCC_PEAK,
    TMCC_VERIFY,
    TMCC_LOCKED
};

struct tmcc_receiver {
    struct tmcc_config config;
    long symbols;

    /* frame sync */
    int window_i[TMCC_SYNC_LENGTH];
    int window_q[TMCC_SYNC_LENGTH];
    int search_count;
    int peak_metric;
    int peak_age;
    int peak_count;
    enum tmcc_sync_state state;
    int index;
    int misses;
    int slot;
    int frame_seen;
    int slot_restart;
    int search_hits;
    int verify_failures;
    int lock_losses;

    /* derotator */
    int running;
    uint32_t phase;
    int32_t integ;
    int32_t seed;
    int sync_started;
    int sync_complete;
    int64_t sync_re;
    int64_t sync_im;
    int64_t pilot_re;
    int64_t pilot_im;
    int first_pending;
    long frame_starts;

    /* symbol buffer */
    int collecting;
    int count;
    int8_t *pending;
    int max_iterations;
    int ews_position;
    int ews_flag;

    /* committed settings that wait for a frame boundary */
    struct tmcc_config holding;
    int holding_valid;
    long *loads;
    size_t load_total;
    long *first_llr_symbols;
    size_t first_llr_total;

    struct tmcc_lock *locks;
    size_t lock_total;
    struct tmcc_codeword *codewords;
    size_t codeword_total;
};

void tmcc_config_reset(struct tmcc_config *config);

int tmcc_correlate(const int *window_i, const int *window_q, uint32_t sync_word,
                   int metric[TMCC_HYPOTHESES], int *best_metric);

void tmcc_posterior_address(int n, int *address, int *lane);
int tmcc_ldpc_decode(const int8_t llr[TMCC_CODEWORD_BITS], int max_iterations,
                     int8_t posterior[TMCC_CODEWORD_BITS], int *converged);

void tmcc_bch_generator(uint8_t generator[TMCC_BCH_PARITY_BITS + 1]);
void tmcc_bch_decode(const uint8_t hard[TMCC_BCH_BITS], struct tmcc_bch_result *result);
void tmcc_decode_codeword(struct tmcc_codeword *codeword, int max_iterations, int ews_position,
                          int ews_flag);

void tmcc_receiver_init(struct tmcc_receiver *receiver, const struct tmcc_config *config);
void tmcc_receiver_symbol(struct tmcc_receiver *receiver, int sym_i, int sym_q);
void tmcc_receiver_commit(struct tmcc_receiver *receiver, const struct tmcc_config *config);
void tmcc_receiver_free(struct tmcc_receiver *receiver);

#endif
