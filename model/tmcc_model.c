#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "tmcc_model.h"
#include "ldpc_schedule.h"

/*
 * The model is functional, not cycle-accurate. Symbol buffer overflow, the high-water mark and
 * cut packets depend on when symbols arrive relative to the decoder, so they are not modelled:
 * every complete codeword is decoded and every packet is whole. A commit is placed between two
 * symbols, and the time that its load request takes to reach the core is not modelled.
 */

#define GF_BITS 16
#define GF_ORDER 65535
#define GF_POLYNOMIAL 0x1002d

static const int twiddle_cos[16] = {64, 59, 45, 24, 0, -24, -45, -59, -64, -59, -45, -24, 0, 24, 45, 59};
static const int twiddle_sin[16] = {0, 24, 45, 59, 64, 59, 45, 24, 0, -24, -45, -59, -64, -59, -45, -24};

static int rounded_shift(int64_t value, int shift)
{
    int64_t half = (int64_t)1 << (shift - 1);

    if (value >= 0)
        return (int)((value + half) >> shift);
    return (int)-((-value + half) >> shift);
}

static int saturate(int value, int low, int high)
{
    if (value < low)
        return low;
    if (value > high)
        return high;
    return value;
}

/* round(256 cos(2 pi p / 4096)) for p = 0 to 1024 */
static int quarter_cos(int p)
{
    static int table[1025];
    static int ready;

    if (!ready) {
        for (int i = 0; i <= 1024; i++)
            table[i] = (int)lround(256.0 * cos(6.283185307179586 * i / 4096.0));
        ready = 1;
    }
    return table[p];
}

static int nco_cos(int p)
{
    p &= 4095;
    if (p <= 1024)
        return quarter_cos(p);
    if (p <= 2048)
        return -quarter_cos(2048 - p);
    if (p <= 3072)
        return -quarter_cos(p - 2048);
    return quarter_cos(4096 - p);
}

static int nco_sin(int p)
{
    return nco_cos(p - 1024);
}

static int sync_bit(uint32_t sync_word, int k)
{
    return (sync_word >> (31 - k)) & 1;
}

/* a = r * (-j)^(k mod 4) */
static void quarter_rotate(int k, int re_in, int im_in, int *re_out, int *im_out)
{
    switch (k & 3) {
    case 0:
        *re_out = re_in;
        *im_out = im_in;
        break;
    case 1:
        *re_out = im_in;
        *im_out = -re_in;
        break;
    case 2:
        *re_out = -re_in;
        *im_out = -im_in;
        break;
    default:
        *re_out = -im_in;
        *im_out = re_in;
        break;
    }
}

void tmcc_config_reset(struct tmcc_config *config)
{
    config->sync_word = 0x072D957Bu;
    config->slot_length = 9276;
    config->slot_count = 120;
    config->pilot_offset = 32;
    config->pilot_length = 32;
    config->tmcc_offset = 64;
    config->tmcc_length = 290;
    config->threshold = 6144;
    config->llr_scale = 12;
    config->max_iterations = 20;
    config->ews_position = 26;
}

int tmcc_correlate(const int *window_i, const int *window_q, uint32_t sync_word,
                   int metric[TMCC_HYPOTHESES], int *best_metric)
{
    int64_t segment_re[4] = {0, 0, 0, 0};
    int64_t segment_im[4] = {0, 0, 0, 0};
    int64_t quarter_re[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    int64_t quarter_im[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    int64_t u_re = 0;
    int64_t u_im = 0;
    int64_t v_re = 0;
    int64_t v_im = 0;
    int64_t minus8;
    int64_t plus8;
    int best = 0;

    for (int k = 0; k < TMCC_SYNC_LENGTH; k++) {
        int re;
        int im;

        quarter_rotate(k, window_i[k], window_q[k], &re, &im);
        if (sync_bit(sync_word, k)) {
            re = -re;
            im = -im;
        }
        segment_re[k >> 3] += re;
        segment_im[k >> 3] += im;
        quarter_re[k >> 2] += re;
        quarter_im[k >> 2] += im;
    }

    for (int h = 0; h < TMCC_HYPOTHESES; h++) {
        int64_t sum_re = 0;
        int64_t sum_im = 0;
        int64_t magnitude;

        for (int m = 0; m < 4; m++) {
            int q = (((h - 8) * m) % 16 + 16) % 16;

            sum_re += segment_re[m] * twiddle_cos[q] + segment_im[m] * twiddle_sin[q];
            sum_im += segment_im[m] * twiddle_cos[q] - segment_re[m] * twiddle_sin[q];
        }
        magnitude = (sum_re < 0 ? -sum_re : sum_re) + (sum_im < 0 ? -sum_im : sum_im);
        magnitude = (magnitude + 32) >> 6;
        metric[h] = magnitude > 65535 ? 65535 : (int)magnitude;
        if (metric[h] > metric[best])
            best = h;
    }

    *best_metric = metric[best];

    /* at either end of the bank, the quarter test: U + jV gathers a turn of -8 steps between the
     * quarters of each segment and U - jV one of +8 steps */
    if (best == 0 || best == TMCC_HYPOTHESES - 1) {
        for (int m = 0; m < 4; m++) {
            int sign = m % 2 ? -1 : 1;

            u_re += sign * quarter_re[2 * m];
            u_im += sign * quarter_im[2 * m];
            v_re += sign * quarter_re[2 * m + 1];
            v_im += sign * quarter_im[2 * m + 1];
        }
        minus8 = llabs(u_re - v_im) + llabs(u_im + v_re);
        plus8 = llabs(u_re + v_im) + llabs(u_im - v_re);
        best = minus8 >= plus8 ? 0 : TMCC_HYPOTHESES - 1;
    }
    return best;
}

/* ldpc decoder */

struct check_state {
    uint8_t min1;
    uint8_t min2;
    uint8_t index;
    uint8_t sign[LDPC_MAX_EDGES];
};

static int check_message(const struct check_state *state, int edge)
{
    int parity = 0;
    int magnitude;

    for (int e = 0; e < LDPC_MAX_EDGES; e++)
        parity ^= state->sign[e];
    magnitude = edge == state->index ? state->min2 : state->min1;
    magnitude = magnitude > 0 ? magnitude - 1 : 0;
    return (state->sign[edge] != parity) ? -magnitude : magnitude;
}

void tmcc_posterior_address(int n, int *address, int *lane)
{
    int group = n / TMCC_GROUP_SIZE;
    int bit = n % TMCC_GROUP_SIZE;

    *address = TMCC_LAYERS_PER_ROW * group + bit % TMCC_LAYERS_PER_ROW;
    *lane = bit / TMCC_LAYERS_PER_ROW;
}

int tmcc_ldpc_decode(const int8_t llr[TMCC_CODEWORD_BITS], int max_iterations,
                     int8_t posterior[TMCC_CODEWORD_BITS], int *converged)
{
    static struct check_state state[LDPC_BLOCK_ROWS][TMCC_LAYERS_PER_ROW][TMCC_LANES];
    static int8_t memory[TMCC_POSTERIOR_WORDS][TMCC_LANES];
    int iterations = 0;
    int clean = 0;

    if (max_iterations < 1)
        max_iterations = 1;
    if (max_iterations > 20)
        max_iterations = 20;

    /* loader */
    memset(memory, 0, sizeof(memory));
    for (int n = 0; n < TMCC_CODEWORD_BITS; n++) {
        int address;
        int lane;

        tmcc_posterior_address(n, &address, &lane);
        memory[address][lane] = llr[n];
    }

    while (iterations < max_iterations) {
        clean = 1;

        for (int order = 0; order < LDPC_BLOCK_ROWS; order++) {
            int r = ldpc_row_order[order];
            int edges = ldpc_row_edges[r];

            for (int t = 0; t < TMCC_LAYERS_PER_ROW; t++) {
                int address[LDPC_MAX_EDGES];
                int rotation[LDPC_MAX_EDGES];

                /* word and lane rotation of each edge */
                for (int e = 0; e < edges; e++) {
                    int u = (t + ldpc_edge_shift[r][e]) % TMCC_GROUP_SIZE;

                    address[e] = TMCC_LAYERS_PER_ROW * ldpc_edge_group[r][e] + u % TMCC_LAYERS_PER_ROW;
                    rotation[e] = u / TMCC_LAYERS_PER_ROW;
                }

                for (int lane = 0; lane < TMCC_LANES; lane++) {
                    struct check_state *check = &state[r][t][lane];
                    int read[LDPC_MAX_EDGES];
                    int q[LDPC_MAX_EDGES];
                    int parity = 0;
                    struct check_state next;

                    /* read and subtract */
                    for (int e = 0; e < edges; e++) {
                        int old = iterations == 0 ? 0 : check_message(check, e);

                        read[e] = memory[address[e]][(lane + rotation[e]) % TMCC_LANES];
                        parity ^= read[e] < 0;
                        q[e] = saturate(read[e] - old, -127, 127);
                    }
                    if (parity)
                        clean = 0;

                    /* minima and signs */
                    memset(&next, 0, sizeof(next));
                    next.min1 = 31;
                    next.min2 = 31;
                    for (int e = 0; e < edges; e++) {
                        int magnitude = q[e] < 0 ? -q[e] : q[e];

                        if (magnitude > 31)
                            magnitude = 31;
                        next.sign[e] = q[e] < 0;
                        if (e == 0 || magnitude < next.min1) {
                            if (e > 0)
                                next.min2 = next.min1;
                            next.min1 = (uint8_t)magnitude;
                            next.index = (uint8_t)e;
                        } else if (magnitude < next.min2) {
                            next.min2 = (uint8_t)magnitude;
                        }
                    }

                    /* add and write back */
                    for (int e = 0; e < edges; e++) {
                        int value = saturate(q[e] + check_message(&next, e), -127, 127);

                        if ((value < 0) != (read[e] < 0))
                            clean = 0;
                        memory[address[e]][(lane + rotation[e]) % TMCC_LANES] = (int8_t)value;
                    }
                    *check = next;
                }
            }
        }

        iterations++;
        if (clean)
            break;
    }

    for (int n = 0; n < TMCC_CODEWORD_BITS; n++) {
        int address;
        int lane;

        tmcc_posterior_address(n, &address, &lane);
        posterior[n] = memory[address][lane];
    }

    *converged = clean;
    return iterations;
}

/* bch decoder */

static uint16_t gf_exp[2 * GF_ORDER];
static int gf_log[GF_ORDER + 1];
static int gf_ready;

static void gf_init(void)
{
    int value = 1;

    if (gf_ready)
        return;
    for (int i = 0; i < GF_ORDER; i++) {
        gf_exp[i] = (uint16_t)value;
        gf_exp[i + GF_ORDER] = (uint16_t)value;
        gf_log[value] = i;
        value <<= 1;
        if (value & (1 << GF_BITS))
            value ^= GF_POLYNOMIAL;
    }
    gf_log[0] = -1;
    gf_ready = 1;
}

static int gf_multiply(int a, int b)
{
    if (a == 0 || b == 0)
        return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
}

static int gf_power(int exponent)
{
    exponent %= GF_ORDER;
    if (exponent < 0)
        exponent += GF_ORDER;
    return gf_exp[exponent];
}

void tmcc_bch_generator(uint8_t generator[TMCC_BCH_PARITY_BITS + 1])
{
    int degree = 0;

    gf_init();
    memset(generator, 0, TMCC_BCH_PARITY_BITS + 1);
    generator[0] = 1;

    for (int i = 1; i < 2 * TMCC_BCH_T; i += 2) {
        int minimal[GF_BITS + 1];
        int minimal_degree = 0;
        int conjugate = i;
        uint8_t product[TMCC_BCH_PARITY_BITS + 1];

        /* minimal polynomial of alpha^i over its conjugates */
        memset(minimal, 0, sizeof(minimal));
        minimal[0] = 1;
        do {
            int root = gf_power(conjugate);

            for (int j = minimal_degree + 1; j > 0; j--)
                minimal[j] = minimal[j - 1] ^ gf_multiply(minimal[j], root);
            minimal[0] = gf_multiply(minimal[0], root);
            minimal_degree++;
            conjugate = (conjugate * 2) % GF_ORDER;
        } while (conjugate != i);

        for (int j = 0; j <= minimal_degree; j++) {
            if (minimal[j] > 1) {
                fprintf(stderr, "tmcc_model: minimal polynomial of alpha^%d is not binary\n", i);
                exit(2);
            }
        }
        if (degree + minimal_degree > TMCC_BCH_PARITY_BITS) {
            fprintf(stderr, "tmcc_model: generator degree exceeds %d\n", TMCC_BCH_PARITY_BITS);
            exit(2);
        }

        memset(product, 0, sizeof(product));
        for (int a = 0; a <= degree; a++)
            for (int b = 0; b <= minimal_degree; b++)
                product[a + b] ^= (uint8_t)(generator[a] & minimal[b]);
        degree += minimal_degree;
        memcpy(generator, product, sizeof(product));
    }

    if (degree != TMCC_BCH_PARITY_BITS || !generator[degree]) {
        fprintf(stderr, "tmcc_model: generator degree %d\n", degree);
        exit(2);
    }
}

static int trailing_zeros(int value)
{
    int count = 0;

    while (!(value & 1)) {
        value >>= 1;
        count++;
    }
    return count;
}

void tmcc_bch_decode(const uint8_t hard[TMCC_BCH_BITS], struct tmcc_bch_result *result)
{
    enum { SIZE = 2 * 2 * TMCC_BCH_T + 2 };
    int syndrome[2 * TMCC_BCH_T + 1];
    int locator[SIZE];
    int correction[SIZE];
    int next[SIZE];
    int length = 0;
    int gamma = 1;
    int any = 0;
    int degree = 0;
    int roots = 0;

    gf_init();
    memset(result, 0, sizeof(*result));
    result->cycles = TMCC_BCH_BASE_CYCLES;

    /* syndromes, bit n is the coefficient of x^(12341 - n) */
    for (int j = 1; j <= 2 * TMCC_BCH_T; j++) {
        int sum = 0;

        for (int n = 0; n < TMCC_BCH_BITS; n++)
            if (hard[n])
                sum ^= gf_power(j * (TMCC_BCH_BITS - 1 - n));
        syndrome[j] = sum;
        any |= sum;
    }
    if (!any) {
        result->success = 1;
        return;
    }

    /* inversionless berlekamp-massey */
    memset(locator, 0, sizeof(locator));
    memset(correction, 0, sizeof(correction));
    locator[0] = 1;
    correction[0] = 1;
    for (int r = 0; r < 2 * TMCC_BCH_T; r++) {
        int delta = 0;

        for (int i = 0; i <= r; i++)
            delta ^= gf_multiply(locator[i], syndrome[r + 1 - i]);

        /*
         * The decoder runs the even steps alone and forms term k of a discrepancy from S(r + 1 - k)
         * by squaring an odd syndrome, one cycle a square, for each k up to the register length.
         */
        if (r % 2 == 0)
            for (int k = 1; k <= length && k <= TMCC_BCH_T && k <= r; k++)
                result->cycles += trailing_zeros(r + 1 - k);

        for (int i = 0; i < SIZE; i++)
            next[i] = gf_multiply(gamma, locator[i]) ^ (i > 0 ? gf_multiply(delta, correction[i - 1]) : 0);

        if (delta != 0 && 2 * length <= r) {
            memcpy(correction, locator, sizeof(locator));
            length = r + 1 - length;
            gamma = delta;
        } else {
            memmove(correction + 1, correction, sizeof(int) * (SIZE - 1));
            correction[0] = 0;
        }
        memcpy(locator, next, sizeof(next));
    }

    /*
     * The locator's degree is taken as the register length of the algorithm. Its highest nonzero
     * coefficient can lie lower when more than 12 errors occurred, and such a locator then fails.
     */
    degree = length;
    if (degree > TMCC_BCH_T)
        return;

    /* chien search over the codeword positions */
    for (int n = 0; n < TMCC_BCH_BITS; n++) {
        int exponent = TMCC_BCH_BITS - 1 - n;
        int sum = 0;

        for (int i = 0; i <= degree; i++)
            sum ^= gf_multiply(locator[i], gf_power(-exponent * i));
        if (sum == 0) {
            if (roots < TMCC_BCH_T)
                result->positions[roots] = n;
            roots++;
        }
    }

    if (roots == degree) {
        result->success = 1;
        result->errors = degree;
    } else {
        memset(result->positions, 0, sizeof(result->positions));
    }
}

void tmcc_decode_codeword(struct tmcc_codeword *codeword, int max_iterations, int ews_position,
                          int ews_flag)
{
    static int8_t posterior[TMCC_CODEWORD_BITS];
    uint8_t bits[TMCC_BCH_BITS];

    codeword->iterations = tmcc_ldpc_decode(codeword->llr, max_iterations, posterior,
                                            &codeword->converged);
    for (int n = 0; n < TMCC_BCH_BITS; n++)
        codeword->hard[n] = posterior[n] < 0;

    tmcc_bch_decode(codeword->hard, &codeword->bch);

    /* a failed codeword is read out as decided, with no corrected bits and the bit as decided */
    memcpy(bits, codeword->hard, sizeof(bits));
    if (codeword->bch.success)
        for (int e = 0; e < codeword->bch.errors; e++)
            bits[codeword->bch.positions[e]] ^= 1;

    /* a position beyond the tmcc bits, which the register allows, reads as 0 */
    codeword->ews_bit = ews_position < TMCC_TMCC_BITS ? bits[ews_position] : 0;
    codeword->ews_flag = codeword->bch.success ? codeword->ews_bit : ews_flag;

    /* packet words, most significant bit first */
    for (int k = 0; k < TMCC_PACKET_WORDS; k++) {
        uint32_t word = 0;

        for (int b = 0; b < 32; b++) {
            int n = 32 * k + b;

            if (n < TMCC_TMCC_BITS && bits[n])
                word |= 1u << (31 - b);
        }
        codeword->packet[k] = word;
    }
    codeword->packet_error = !codeword->bch.success;

    codeword->decode_result = (uint32_t)codeword->iterations
                              | (uint32_t)codeword->converged << 5
                              | (uint32_t)codeword->bch.success << 6
                              | (uint32_t)(codeword->bch.success ? codeword->bch.errors : 0) << 8
                              | (uint32_t)codeword->ews_bit << 12;
}

/* symbol buffer */

static void buffer_llr(struct tmcc_receiver *receiver, int llr, int first)
{
    struct tmcc_codeword *codeword;

    /* a frame start in mid-codeword drops the whole partial codeword, not only the open word */
    if (first) {
        receiver->collecting = 1;
        receiver->count = 0;
        receiver->max_iterations = receiver->config.max_iterations;
        receiver->ews_position = receiver->config.ews_position;
        receiver->first_llr_symbols = realloc(receiver->first_llr_symbols,
                                              (receiver->first_llr_total + 1) * sizeof(long));
        if (!receiver->first_llr_symbols) {
            fprintf(stderr, "tmcc_model: out of memory\n");
            exit(2);
        }
        receiver->first_llr_symbols[receiver->first_llr_total++] = receiver->symbols - 1;
    }
    if (!receiver->collecting)
        return;

    receiver->pending[receiver->count++] = (int8_t)llr;
    if (receiver->count < TMCC_CODEWORD_BITS)
        return;

    receiver->collecting = 0;
    receiver->codewords = realloc(receiver->codewords,
                                  (receiver->codeword_total + 1) * sizeof(*receiver->codewords));
    if (!receiver->codewords) {
        fprintf(stderr, "tmcc_model: out of memory\n");
        exit(2);
    }
    codeword = &receiver->codewords[receiver->codeword_total++];
    memset(codeword, 0, sizeof(*codeword));
    codeword->symbol = receiver->symbols;
    memcpy(codeword->llr, receiver->pending, TMCC_CODEWORD_BITS);

    tmcc_decode_codeword(codeword, receiver->max_iterations, receiver->ews_position, receiver->ews_flag);
    receiver->ews_flag = codeword->ews_flag;
}

/* derotator */

static int in_field(int k, int offset, int length)
{
    return k >= offset && k < offset + length;
}

static void derotator_seed(struct tmcc_receiver *receiver, int hypothesis)
{
    receiver->running = 1;
    receiver->phase = 0;
    receiver->integ = 0;
    receiver->seed = (hypothesis - 8) * 8192;
    receiver->sync_started = 0;
    receiver->sync_complete = 0;
    receiver->sync_re = 0;
    receiver->sync_im = 0;
    receiver->pilot_re = 0;
    receiver->pilot_im = 0;
    receiver->first_pending = 0;
}

static void derotator_symbol(struct tmcc_receiver *receiver, int sym_i, int sym_q, int k)
{
    const struct tmcc_config *config = &receiver->config;
    /* where fields overlap, sync wins over pilot and pilot over tmcc */
    int sync = k < TMCC_SYNC_LENGTH;
    int pilot = !sync && in_field(k, config->pilot_offset, config->pilot_length);
    int tmcc = !sync && !pilot && in_field(k, config->tmcc_offset, config->tmcc_length);
    int last_pilot = config->pilot_offset + config->pilot_length - 1;
    int a_re;
    int a_im;
    int y_re;
    int y_im;
    int p;
    int64_t step;

    if (!receiver->running)
        return;

    if (last_pilot > config->slot_length - 1)
        last_pilot = config->slot_length - 1;

    /* polarity sums restart with every slot */
    if (k == 0) {
        receiver->sync_started = 1;
        receiver->sync_complete = 0;
        receiver->sync_re = 0;
        receiver->sync_im = 0;
        receiver->pilot_re = 0;
        receiver->pilot_im = 0;
        receiver->first_pending = 0;
    }

    quarter_rotate(k, sym_i, sym_q, &a_re, &a_im);

    /* rotation */
    p = (int)(receiver->phase >> 8) & 4095;
    y_re = rounded_shift((int64_t)a_re * nco_cos(p) + (int64_t)a_im * nco_sin(p), 8);
    y_im = rounded_shift((int64_t)a_im * nco_cos(p) - (int64_t)a_re * nco_sin(p), 8);
    y_re = saturate(y_re, -1023, 1023);
    y_im = saturate(y_im, -1023, 1023);

    /* phase detector and loop, decided tmcc symbols only */
    step = (int64_t)receiver->seed;
    if (tmcc) {
        int error = saturate(y_re >= 0 ? y_im : -y_im, -128, 127);
        int64_t integ;

        /* the updated integrator feeds the phase of the same symbol */
        integ = (int64_t)receiver->integ + error;
        receiver->integ = (int32_t)(integ > 524287 ? 524287 : integ < -524288 ? -524288 : integ);
        step += receiver->integ + 128 * (int64_t)error;
    } else {
        step += receiver->integ;
    }
    receiver->phase = (uint32_t)(((int64_t)receiver->phase + step) & 0xFFFFF);

    /* frame polarity sums */
    if (sync && receiver->sync_started) {
        int sign = sync_bit(config->sync_word, k) ? -1 : 1;

        receiver->sync_re += sign * y_re;
        receiver->sync_im += sign * y_im;
        if (k == TMCC_SYNC_LENGTH - 1)
            receiver->sync_complete = 1;
    }
    if (pilot) {
        receiver->pilot_re += y_re;
        receiver->pilot_im += y_im;
    }
    if (pilot && k == last_pilot) {
        int64_t polarity = receiver->sync_re * receiver->pilot_re + receiver->sync_im * receiver->pilot_im;
        int64_t abs_re = receiver->pilot_re < 0 ? -receiver->pilot_re : receiver->pilot_re;
        int64_t abs_im = receiver->pilot_im < 0 ? -receiver->pilot_im : receiver->pilot_im;
        int quadrant;

        if (receiver->sync_complete && polarity < 0) {
            receiver->first_pending = 1;
            receiver->frame_starts++;
            receiver->slot = 0;
            receiver->frame_seen = 1;
        }

        /* quarter turn from the pilot sum, every slot */
        if (receiver->pilot_re >= abs_im)
            quadrant = 0;
        else if (receiver->pilot_im > abs_re)
            quadrant = 1;
        else if (-receiver->pilot_re >= abs_im)
            quadrant = 2;
        else
            quadrant = 3;
        receiver->phase = (receiver->phase + ((uint32_t)quadrant << 18)) & 0xFFFFF;
    }

    /* llr */
    if (tmcc) {
        int llr = saturate(rounded_shift((int64_t)y_re * config->llr_scale, 8), -31, 31);

        buffer_llr(receiver, llr, receiver->first_pending);
        receiver->first_pending = 0;
    }
}

/* frame sync */

/* the symbol that failed verify or lost the lock is not part of the new search window */
static void search_restart(struct tmcc_receiver *receiver)
{
    memset(receiver->window_i, 0, sizeof(receiver->window_i));
    memset(receiver->window_q, 0, sizeof(receiver->window_q));
    receiver->search_count = 0;
    receiver->state = TMCC_SEARCH;
    receiver->misses = 0;
}

static void load_holding(struct tmcc_receiver *receiver)
{
    receiver->config = receiver->holding;
    receiver->holding_valid = 0;
    receiver->loads = realloc(receiver->loads, (receiver->load_total + 1) * sizeof(long));
    if (!receiver->loads) {
        fprintf(stderr, "tmcc_model: out of memory\n");
        exit(2);
    }
    receiver->loads[receiver->load_total++] = receiver->symbols - 1;
}

void tmcc_receiver_init(struct tmcc_receiver *receiver, const struct tmcc_config *config)
{
    memset(receiver, 0, sizeof(*receiver));
    receiver->config = *config;
    receiver->pending = malloc(TMCC_CODEWORD_BITS);
    if (!receiver->pending) {
        fprintf(stderr, "tmcc_model: out of memory\n");
        exit(2);
    }
    search_restart(receiver);
}

void tmcc_receiver_free(struct tmcc_receiver *receiver)
{
    free(receiver->pending);
    free(receiver->locks);
    free(receiver->codewords);
    free(receiver->loads);
    free(receiver->first_llr_symbols);
    memset(receiver, 0, sizeof(*receiver));
}

void tmcc_receiver_symbol(struct tmcc_receiver *receiver, int sym_i, int sym_q)
{
    const struct tmcc_config *config = &receiver->config;
    int metric[TMCC_HYPOTHESES];
    int best_metric = 0;
    int best = 0;
    int test;
    int boundary;

    receiver->symbols++;

    memmove(receiver->window_i, receiver->window_i + 1, sizeof(int) * (TMCC_SYNC_LENGTH - 1));
    memmove(receiver->window_q, receiver->window_q + 1, sizeof(int) * (TMCC_SYNC_LENGTH - 1));
    receiver->window_i[TMCC_SYNC_LENGTH - 1] = sym_i;
    receiver->window_q[TMCC_SYNC_LENGTH - 1] = sym_q;
    if (receiver->search_count < TMCC_SYNC_LENGTH)
        receiver->search_count++;

    /* the symbol after a frame boundary is index 0, also when a load there changed the slot length */
    if (receiver->state != TMCC_SEARCH && receiver->state != TMCC_PEAK)
        receiver->index = receiver->slot_restart || receiver->index == config->slot_length - 1
                              ? 0 : (receiver->index + 1) & 0xFFFF;
    receiver->slot_restart = 0;

    test = receiver->state == TMCC_SEARCH || receiver->state == TMCC_PEAK
               ? receiver->search_count >= TMCC_SYNC_LENGTH
                                          : receiver->index == TMCC_SYNC_LENGTH - 1;
    if (test)
        best = tmcc_correlate(receiver->window_i, receiver->window_q, config->sync_word, metric,
                              &best_metric);

    switch (receiver->state) {
    case TMCC_SEARCH:
        if (test && best_metric >= config->threshold) {
            receiver->search_hits++;
            receiver->peak_metric = best_metric;
            receiver->peak_age = 0;
            receiver->peak_count = 0;
            receiver->state = TMCC_PEAK;
        }
        break;

    /* the largest metric of the crossing and the next seven windows marks the sync's end */
    case TMCC_PEAK:
        receiver->peak_count++;
        receiver->peak_age++;
        if (best_metric > receiver->peak_metric) {
            receiver->peak_metric = best_metric;
            receiver->peak_age = 0;
        }
        if (receiver->peak_count == TMCC_PEAK_WINDOW - 1) {
            receiver->index = TMCC_SYNC_LENGTH - 1 + receiver->peak_age;
            receiver->state = TMCC_VERIFY;
        }
        break;

    case TMCC_VERIFY:
        if (!test)
            break;
        /* the verified symbol itself is not a locked symbol, so the derotator starts at index 32 */
        if (best_metric >= config->threshold) {
            receiver->state = TMCC_LOCKED;
            receiver->misses = 0;
            receiver->frame_seen = 0;
            receiver->locks = realloc(receiver->locks, (receiver->lock_total + 1) * sizeof(*receiver->locks));
            if (!receiver->locks) {
                fprintf(stderr, "tmcc_model: out of memory\n");
                exit(2);
            }
            receiver->locks[receiver->lock_total].symbol = receiver->symbols - 1;
            receiver->locks[receiver->lock_total].lost = -1;
            receiver->locks[receiver->lock_total].hypothesis = best;
            receiver->lock_total++;
            derotator_seed(receiver, best);
        } else {
            receiver->verify_failures++;
            search_restart(receiver);
        }
        break;

    case TMCC_LOCKED:
        /* slot count and frame boundary */
        if (receiver->index == 0)
            receiver->slot = receiver->slot == config->slot_count - 1 ? 0 : (receiver->slot + 1) & 0xFF;
        boundary = receiver->frame_seen && receiver->index == config->slot_length - 1
                   && receiver->slot == config->slot_count - 1;
        receiver->slot_restart = boundary;

        derotator_symbol(receiver, sym_i, sym_q, receiver->index);
        if (test) {
            if (best_metric >= config->threshold) {
                receiver->misses = 0;
            } else if (++receiver->misses == TMCC_MISS_LIMIT) {
                receiver->lock_losses++;
                receiver->locks[receiver->lock_total - 1].lost = receiver->symbols - 1;
                receiver->running = 0;
                receiver->collecting = 0;
                search_restart(receiver);
                if (receiver->holding_valid)
                    load_holding(receiver);
            }
        }

        /* the committed set takes effect from the symbol after the boundary */
        if (boundary && receiver->holding_valid)
            load_holding(receiver);
        break;
    }
}

void tmcc_receiver_commit(struct tmcc_receiver *receiver, const struct tmcc_config *config)
{
    receiver->holding = *config;
    receiver->holding_valid = 1;

    /* while not locked the set loads at once and the search starts again */
    if (receiver->state != TMCC_LOCKED) {
        load_holding(receiver);
        search_restart(receiver);
    }
}
