// ============================================================================
// fgu_gen.c   Port-level cycle model and test vector generator
// ============================================================================

#include <math.h>
#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fgu_ops.h"

// ============================================================================
// Sizes and timing
// ============================================================================

#define MAX_ROWS        12000
#define MAX_RING        1200
#define MAX_LOADS       256
#define THREADS         4
#define REGISTERS       32
#define DEPTH           9
#define KILL_SPAN       9
#define LOAD_BOUND      16
#define BANK_RUN_LIMIT  15
#define POWER_UP_ROWS   40
#define MASKED_ROWS     2

// The ring windows below are predicted from the bench clocks. clk runs at
// 1.176 ns with its first rising edge at half a period, and each row starts
// at a rising edge and is driven 20% into it. ring_clk runs at 10 ns with
// rising edges at 5 ns + 10k, and its inputs change on the falling edge.
#define CLK_NS          1.176
#define RING_NS         10.0
#define ROW_ORIGIN      0.5
#define DRIVE_POINT     0.2

// A counter read returns a snapshot at most about 120 ns old. 130 rows is
// 153 ns, which leaves room for an extra register stage on either side.
#define SNAPSHOT_ROWS   130
#define COUNTER_SETTLE  (SNAPSHOT_ROWS + 30)

// The 7-bit snapshot count is 0 in the first row out of core reset, so a
// snapshot is loaded at the end of every row where it reads 63. It holds
// the events of the rows up to two before. Exact reads keep events this
// many rows clear of the load on both sides, to allow for that lag.
#define SNAPSHOT_PERIOD 64
#define SNAPSHOT_GAP    3

enum { ROW_CYCLE = 1, ROW_RING = 2, ROW_END = 3 };
enum { RING_NORMAL = 1, RING_FIRST = 2, RING_PROBE = 3, RING_RESET_MARK = 9 };
enum { READS_RS1 = 1, READS_RS2 = 2, READS_RD = 4 };

#define MASK_ALL 0x3FF

// Ring addresses
enum {
    RING_NODE  = 2,
    ADDR_CTRL  = 0,
    ADDR_EVSEL = 1,
    ADDR_CNTEN = 2
};

#define CTRL_CLEAR 0x20

// ============================================================================
// Model state
// ============================================================================

typedef struct {
    int      measure, rst_n, ring_rst_n;
    int      pick_valid, pick_tid, pick_opcode, pick_rs1, pick_rs2, pick_rd, pick_rm;
    int      ld_valid, ld_tid, ld_rd;
    uint64_t ld_data;
    int      cmpl_valid, cmpl_tid, cmpl_flags, cmpl_fcc, cmpl_unfinished, cmpl_killed;
    int      ld_ready;
    int      st_valid, st_tid;
    uint64_t st_data;
    unsigned mask;
    uint64_t count_low[4], count_high[4];
    const char *note;
} row_record;

typedef struct {
    int      row, kind;
    uint64_t packet;
    int      expect_valid;
    uint64_t expect;
    uint32_t data_high;
    int      counter, counter_high;
    int      sample_first, sample_last;
    double   sample_ns;
    int      snapshot_row;
} ring_entry;

typedef struct {
    int      valid;
    int      tid, opcode, rd, pipe;
    int      writes_bank, writes;
    int      killed, unfinished;
    unsigned flags, fcc;
    uint64_t result;
    int      store;
    uint64_t store_data;
} inflight;

typedef struct {
    int      tid, rd, from, wait;
    uint64_t data;
} lsu_load;

#define MAX_CHANGES 128

// Every change of one ring register as seen from clk. The value is certain
// before from and after to, and either value may be seen in between.
typedef struct {
    unsigned value[MAX_CHANGES];
    int      from[MAX_CHANGES], to[MAX_CHANGES];
    int      count;
} config_view;

typedef struct {
    int used, tid, opcode, rs1, rs2, rd, rm;
} planned;

typedef struct {
    const char *name;
    uint64_t    seed;
    int         row;

    // pins of the row being built
    int rst_n, ring_rst_n, measure;
    int pick_valid, pick_tid, pick_opcode, pick_rs1, pick_rs2, pick_rd, pick_rm;
    const char *note;

    row_record *rows;
    ring_entry  ring[MAX_RING];
    int         ring_count;
    planned    *plan;

    // load-store unit
    lsu_load queue[MAX_LOADS];
    int      queue_head, queue_count;
    int      lw1_valid, lw1_tid, lw1_rd;
    uint64_t lw1_data;

    // pipeline, indexed by age
    inflight age[DEPTH];

    // registers and scoreboards
    uint64_t arch[THREADS][REGISTERS], sram[THREADS][REGISTERS];
    int      arch_known[THREADS][REGISTERS], sram_known[THREADS][REGISTERS];
    int      ready_row[THREADS][REGISTERS];
    int      writer_row[THREADS][REGISTERS];
    int      load_row[THREADS][REGISTERS];
    int      load_pending[THREADS][REGISTERS];
    int      kill_until[THREADS];
    int      bank_run[2];
    int      last_issue_row;

    // ring side and its clk-side copies
    unsigned    ctrl, evsel, cnten;
    config_view view_ctrl, view_evsel, view_cnten;
    double      ring_last_present;
    int         ring_reset_release;
    int         ring_last_sample;
    int         core_release_row, ring_release_row;
    uint64_t    count_low[4], count_high[4];
} gen;

static void fail(gen *g, const char *format, ...)
{
    va_list args;

    fprintf(stderr, "fgu_gen: %s row %d: ", g->name, g->row);
    va_start(args, format);
    vfprintf(stderr, format, args);
    va_end(args);
    fprintf(stderr, "\n");
    exit(1);
}

static uint64_t next_random(gen *g)
{
    g->seed ^= g->seed >> 12;
    g->seed ^= g->seed << 25;
    g->seed ^= g->seed >> 27;
    return g->seed * 0x2545F4914F6CDD1DULL;
}

static int random_below(gen *g, int limit)
{
    return (int)(next_random(g) % (uint64_t)limit);
}

static int pair_of(int tid)
{
    return tid >> 1;
}

static unsigned operand_reads(unsigned opcode)
{
    int pipe = fgu_op_pipe(opcode);

    if (pipe == FGU_PIPE_NONE)
        return 0;
    if (opcode == FGU_OP_STORE)
        return READS_RD;
    if (opcode == FGU_OP_PDIST)
        return READS_RS1 | READS_RS2 | READS_RD;
    if (opcode >= FGU_OP_FSTOD && opcode <= FGU_OP_FDTOX)
        return READS_RS2;
    return READS_RS1 | READS_RS2;
}

// ============================================================================
// Reset history
// ============================================================================

static int rst_n_at(gen *g, int row)
{
    if (row < 0)
        return 0;
    if (row == g->row)
        return g->rst_n;
    return g->rows[row].rst_n;
}

// The synchronized reset stays high for the two rows after rst_n rises,
// the row that ends at E0 and the row that ends at E1.
static int core_in_reset(gen *g, int row)
{
    return !rst_n_at(g, row) || !rst_n_at(g, row - 1) || !rst_n_at(g, row - 2);
}

// ============================================================================
// Configuration views
// ============================================================================

static unsigned view_value(const config_view *view, int row)
{
    unsigned value = 0;

    for (int i = 0; i < view->count && view->from[i] <= row; i++)
        value = view->value[i];
    return value;
}

// Returns 1 when a change of the bits in mask may land within the rows
static int view_unsure(const config_view *view, int first, int last, unsigned mask, unsigned *old, unsigned *now)
{
    for (int i = 0; i < view->count; i++) {
        unsigned before = i > 0 ? view->value[i - 1] : 0;

        if (((before ^ view->value[i]) & mask) && last >= view->from[i] && first <= view->to[i]) {
            *old = before;
            *now = view->value[i];
            return 1;
        }
    }
    *old = *now = view_value(view, first);
    return 0;
}

static void view_change(gen *g, config_view *view, unsigned value, int from, int to)
{
    int last = view->count - 1;

    if (value == (last >= 0 ? view->value[last] : 0))
        return;
    if (view->count == MAX_CHANGES)
        fail(g, "too many configuration changes");
    if (last >= 0 && from <= view->to[last] + 4)
        fail(g, "configuration changes overlap (rows %d and %d)", view->to[last], from);
    view->value[view->count] = value;
    view->from[view->count] = from;
    view->to[view->count] = to;
    view->count++;
}

// Pipe disable as seen by an operation issued in this row (its D stage)
static int pipe_disabled(gen *g, int pipe, int row)
{
    unsigned bit = 1u << pipe, old, now;

    if (pipe < FGU_PIPE_GA || pipe > FGU_PIPE_FM)
        return 0;
    if (view_unsure(&g->view_ctrl, row - 1, row + 3, bit, &old, &now))
        return -1;
    return (view_value(&g->view_ctrl, row + 1) & bit) != 0;
}

// ============================================================================
// Event counters
// ============================================================================

static void counters_step(gen *g, int row, const int *event, int reset)
{
    int margin = 3;

    for (int k = 0; k < 4; k++) {
        uint64_t low = UINT64_MAX, high = 0;
        unsigned ctrl_old, ctrl_now, evsel_old, evsel_now, cnten_old, cnten_now;
        unsigned select_diff, select_base;
        int      clear_choice[2], enable_choice[2];
        int      clears = 0, enables = 0;

        if (reset) {
            g->count_low[k] = g->count_high[k] = 0;
            continue;
        }

        if (view_unsure(&g->view_ctrl, row - margin, row + margin, CTRL_CLEAR, &ctrl_old, &ctrl_now)) {
            clear_choice[clears++] = 0;
            clear_choice[clears++] = 1;
        } else {
            clear_choice[clears++] = (view_value(&g->view_ctrl, row) & CTRL_CLEAR) != 0;
        }
        if (view_unsure(&g->view_cnten, row - margin, row + margin, 1u << k, &cnten_old, &cnten_now)) {
            enable_choice[enables++] = 0;
            enable_choice[enables++] = 1;
        } else {
            enable_choice[enables++] = (view_value(&g->view_cnten, row) >> k) & 1;
        }
        if (view_unsure(&g->view_evsel, row - margin, row + margin, 15u << (4 * k), &evsel_old, &evsel_now)) {
            select_base = (evsel_old >> (4 * k)) & 15;
            select_diff = ((evsel_old ^ evsel_now) >> (4 * k)) & 15;
        } else {
            select_base = (view_value(&g->view_evsel, row) >> (4 * k)) & 15;
            select_diff = 0;
        }

        // Select bits cross one flop each, so any mix of old and new can be seen
        for (unsigned mix = 0; mix < 16; mix++) {
            unsigned select = select_base ^ mix;

            if ((mix & select_diff) != mix)
                continue;
            for (int c = 0; c < clears; c++) {
                for (int e = 0; e < enables; e++) {
                    uint64_t step = enable_choice[e] && event[select];
                    uint64_t value_low = clear_choice[c] ? 0 : g->count_low[k] + step;
                    uint64_t value_high = clear_choice[c] ? 0 : g->count_high[k] + step;

                    if (value_low < low)
                        low = value_low;
                    if (value_high > high)
                        high = value_high;
                }
            }
        }
        g->count_low[k] = low;
        g->count_high[k] = high;
    }
}

// ============================================================================
// Cycle model
// ============================================================================

static void flush_pipeline(gen *g)
{
    memset(g->age, 0, sizeof g->age);
    g->lw1_valid = 0;
    for (int t = 0; t < THREADS; t++) {
        g->kill_until[t] = -1;
        for (int r = 0; r < REGISTERS; r++) {
            g->arch[t][r] = g->sram[t][r];
            g->arch_known[t][r] = g->sram_known[t][r];
            g->ready_row[t][r] = 0;
            g->writer_row[t][r] = -100;
        }
    }
    g->bank_run[0] = g->bank_run[1] = 0;
}

static inflight build_operation(gen *g, int row)
{
    inflight op;
    fgu_outcome outcome;
    unsigned reads = operand_reads((unsigned)g->pick_opcode);
    int t = g->pick_tid;
    int latency = fgu_op_latency((unsigned)g->pick_opcode);
    int source[3] = { g->pick_rs1, g->pick_rs2, g->pick_rd };
    int disabled;

    memset(&op, 0, sizeof op);
    op.valid = 1;
    op.tid = t;
    op.opcode = g->pick_opcode;
    op.rd = g->pick_rd;
    op.pipe = fgu_op_pipe((unsigned)op.opcode);
    op.writes_bank = fgu_op_writes_register((unsigned)op.opcode);
    op.killed = g->kill_until[t] >= row;

    // Reads by a live operation obey the latency rules and see written registers
    for (int s = 0; s < 3; s++) {
        if (!(reads & (1u << s)) || op.killed)
            continue;
        if (!g->arch_known[t][source[s]])
            fail(g, "%s t%d reads r%d, never written", fgu_op_name((unsigned)op.opcode), t, source[s]);
        if (row < g->ready_row[t][source[s]])
            fail(g, "%s t%d reads r%d %d rows early", fgu_op_name((unsigned)op.opcode), t, source[s],
                 g->ready_row[t][source[s]] - row);
    }

    disabled = pipe_disabled(g, op.pipe, row);
    if (disabled < 0 && !op.killed)
        fail(g, "%s issued while its pipe disable is changing", fgu_op_name((unsigned)op.opcode));

    fgu_op_execute((unsigned)op.opcode, (unsigned)g->pick_rm, g->arch[t][g->pick_rs1],
                   g->arch[t][g->pick_rs2], g->arch[t][g->pick_rd], &outcome);
    if (disabled > 0) {
        memset(&outcome, 0, sizeof outcome);
        outcome.unfinished = 1;
    }

    if (op.killed) {
        op.unfinished = 0;
        op.writes = 0;
    } else {
        op.unfinished = outcome.unfinished;
        op.flags = outcome.flags;
        op.fcc = outcome.fcc;
        op.result = outcome.result;
        op.writes = outcome.writes_rd && !outcome.unfinished;
        if (op.opcode == FGU_OP_STORE) {
            op.store = 1;
            op.store_data = g->arch[t][op.rd];
        }
        if (op.unfinished)
            g->kill_until[t] = row + KILL_SPAN;
    }

    if (op.writes_bank) {
        int a = g->load_row[t][op.rd];

        if (row - a <= 1 || g->load_pending[t][op.rd])
            fail(g, "%s t%d writes r%d against a load", fgu_op_name((unsigned)op.opcode), t, op.rd);
        g->writer_row[t][op.rd] = row;
    }
    if (op.writes) {
        g->arch[t][op.rd] = op.result;
        g->arch_known[t][op.rd] = 1;
        g->ready_row[t][op.rd] = row + latency;
    }
    return op;
}

static void step(gen *g)
{
    int n = g->row;
    row_record *r = &g->rows[n];
    int reset = core_in_reset(g, n);
    int event[16] = { 0 };
    int ready[2];
    int accepted_load = 0;
    inflight issued;
    lsu_load *head = g->queue_count ? &g->queue[g->queue_head] : NULL;

    if (n >= MAX_ROWS - 1)
        fail(g, "too many rows");

    memset(r, 0, sizeof *r);
    memset(&issued, 0, sizeof issued);
    r->measure = g->measure;
    r->rst_n = g->rst_n;
    r->ring_rst_n = g->ring_rst_n;
    r->note = g->note;
    g->note = NULL;
    r->pick_valid = g->pick_valid;
    if (g->pick_valid) {
        r->pick_tid = g->pick_tid;
        r->pick_opcode = g->pick_opcode;
        r->pick_rs1 = g->pick_rs1;
        r->pick_rs2 = g->pick_rs2;
        r->pick_rd = g->pick_rd;
        r->pick_rm = g->pick_rm;
    }
    if (head != NULL && head->from <= n) {
        r->ld_valid = 1;
        r->ld_tid = head->tid;
        r->ld_rd = head->rd;
        r->ld_data = head->data;
    }
    if (n < MASKED_ROWS)
        r->mask = MASK_ALL;

    for (int a = DEPTH - 1; a > 0; a--)
        g->age[a] = g->age[a - 1];
    memset(&g->age[0], 0, sizeof g->age[0]);

    if (reset) {
        flush_pipeline(g);
        counters_step(g, n, event, 1);
        g->core_release_row = n + 1;
    } else {
        inflight *done = &g->age[DEPTH - 1];
        inflight *six = &g->age[6];
        inflight *seven = &g->age[7];

        // Completion and store data of the age-8 operation
        if (done->valid) {
            r->cmpl_valid = 1;
            r->cmpl_tid = done->tid;
            r->cmpl_killed = done->killed;
            r->cmpl_unfinished = done->unfinished;
            r->cmpl_flags = (int)done->flags;
            r->cmpl_fcc = (int)done->fcc;
            if (done->store && !done->killed) {
                r->st_valid = 1;
                r->st_tid = done->tid;
                r->st_data = done->store_data;
            }
            event[3] = 1;
            event[10] = done->unfinished;
            event[11] = done->killed;
        }

        // Load acceptance
        for (int p = 0; p < 2; p++)
            ready[p] = !(six->valid && six->writes_bank && pair_of(six->tid) == p);
        r->ld_ready = ready[0] | (ready[1] << 1);
        if (r->ld_valid && ready[pair_of(r->ld_tid)]) {
            int t = r->ld_tid, d = r->ld_rd;

            if (n - g->writer_row[t][d] <= 8)
                fail(g, "load to t%d r%d against an operation in flight", t, d);
            accepted_load = 1;
            g->arch[t][d] = r->ld_data;
            g->arch_known[t][d] = 1;
            g->ready_row[t][d] = 0;
            g->load_row[t][d] = n;
            g->load_pending[t][d] = 0;
            g->queue_head = (g->queue_head + 1) % MAX_LOADS;
            g->queue_count--;
            event[9] = 1;
        } else if (r->ld_valid) {
            if (++head->wait > LOAD_BOUND)
                fail(g, "load waits more than %d cycles", LOAD_BOUND);
            event[12] = 1;
        }

        // Issue
        if (g->pick_valid) {
            issued = build_operation(g, n);
            event[2] = 1;
            if (issued.pipe >= FGU_PIPE_GA && issued.pipe <= FGU_PIPE_FM)
                event[4 + issued.pipe] = 1;
            event[8] = issued.opcode == FGU_OP_STORE;
            g->last_issue_row = n;
        }
        for (int p = 0; p < 2; p++) {
            if (issued.valid && issued.writes_bank && pair_of(issued.tid) == p)
                g->bank_run[p]++;
            else
                g->bank_run[p] = 0;
            if (g->bank_run[p] > BANK_RUN_LIMIT)
                fail(g, "bank %d has no free write cycle in 16", p);
        }

        // Register writes at the end of the row
        if (seven->valid && seven->writes) {
            if (g->lw1_valid && pair_of(g->lw1_tid) == pair_of(seven->tid))
                fail(g, "bank %d written twice", pair_of(seven->tid));
            g->sram[seven->tid][seven->rd] = seven->result;
            g->sram_known[seven->tid][seven->rd] = 1;
        }
        if (g->lw1_valid) {
            g->sram[g->lw1_tid][g->lw1_rd] = g->lw1_data;
            g->sram_known[g->lw1_tid][g->lw1_rd] = 1;
        }

        event[1] = 1;
        counters_step(g, n, event, 0);
    }

    for (int k = 0; k < 4; k++) {
        r->count_low[k] = g->count_low[k];
        r->count_high[k] = g->count_high[k];
    }

    g->age[0] = issued;
    g->lw1_valid = accepted_load;
    if (accepted_load) {
        g->lw1_tid = r->ld_tid;
        g->lw1_rd = r->ld_rd;
        g->lw1_data = r->ld_data;
    }
    if (reset && head != NULL)
        head->wait = 0;
    g->pick_valid = 0;
    g->row++;
}

// ============================================================================
// Scenario primitives
// ============================================================================

static void note(gen *g, const char *text)
{
    g->note = text;
}

static void pick(gen *g, int tid, int opcode, int rs1, int rs2, int rd, int rm)
{
    g->pick_valid = 1;
    g->pick_tid = tid;
    g->pick_opcode = opcode;
    g->pick_rs1 = rs1;
    g->pick_rs2 = rs2;
    g->pick_rd = rd;
    g->pick_rm = rm;
}

static void idle(gen *g, int rows)
{
    for (int i = 0; i < rows; i++)
        step(g);
}

static void load(gen *g, int tid, int rd, uint64_t data)
{
    lsu_load *entry;

    if (g->queue_count == MAX_LOADS)
        fail(g, "load queue full");
    if (g->load_pending[tid][rd])
        fail(g, "second load to t%d r%d in the queue", tid, rd);
    entry = &g->queue[(g->queue_head + g->queue_count) % MAX_LOADS];
    entry->tid = tid;
    entry->rd = rd;
    entry->data = data;
    entry->from = g->row + 1;
    entry->wait = 0;
    g->queue_count++;
    g->load_pending[tid][rd] = 1;
}

static void drain_loads(gen *g)
{
    while (g->queue_count)
        step(g);
    step(g);
}

static int ready_now(gen *g, int pair)
{
    inflight *five = &g->age[5];

    if (core_in_reset(g, g->row))
        return 0;
    return !(five->valid && five->writes_bank && pair_of(five->tid) == pair);
}

// ============================================================================
// Planned issue
// ============================================================================

static int plan_free(gen *g, int row)
{
    return row >= g->row && row < MAX_ROWS - 64 && !g->plan[row].used;
}

static void plan_put(gen *g, int row, int tid, int opcode, int rs1, int rs2, int rd, int rm)
{
    planned *p = &g->plan[row];

    if (!plan_free(g, row))
        fail(g, "plan row %d taken", row);
    p->used = 1;
    p->tid = tid;
    p->opcode = opcode;
    p->rs1 = rs1;
    p->rs2 = rs2;
    p->rd = rd;
    p->rm = rm;
}

static int plan_last(gen *g)
{
    int last = g->row - 1;

    for (int row = g->row; row < MAX_ROWS; row++)
        if (g->plan[row].used)
            last = row;
    return last;
}

static void run_plan(gen *g)
{
    int last = plan_last(g);

    while (g->row <= last) {
        planned *p = &g->plan[g->row];

        if (p->used) {
            pick(g, p->tid, p->opcode, p->rs1, p->rs2, p->rd, p->rm);
            p->used = 0;
        }
        step(g);
    }
}

// A case is a list of operations at fixed offsets. It is placed at the
// first base row, not before the cursor, where all its rows are free.
typedef struct {
    int offset, tid, opcode, rs1, rs2, rd, rm;
} case_item;

static int place_case(gen *g, int cursor, const case_item *items, int count)
{
    int base = cursor < g->row ? g->row : cursor;

    for (;;) {
        int fits = 1;

        for (int i = 0; i < count && fits; i++)
            fits = plan_free(g, base + items[i].offset);
        if (fits)
            break;
        base++;
    }
    for (int i = 0; i < count; i++)
        plan_put(g, base + items[i].offset, items[i].tid, items[i].opcode, items[i].rs1, items[i].rs2,
                 items[i].rd, items[i].rm);
    return base;
}

// ============================================================================
// Ring
// ============================================================================

static uint64_t ring_packet(int rsp, int write, int node, int addr, uint32_t data)
{
    return ((uint64_t)rsp << 41) | ((uint64_t)write << 40) | ((uint64_t)(node & 15) << 36) |
           ((uint64_t)(addr & 15) << 32) | data;
}

static double row_drive_ns(int row)
{
    return (row + ROW_ORIGIN + DRIVE_POINT) * CLK_NS;
}

static int row_of_ns(double ns)
{
    return (int)floor(ns / CLK_NS - ROW_ORIGIN);
}

static double next_falling(double ns)
{
    return (floor(ns / RING_NS) + 1.0) * RING_NS;
}

static double next_rising(double ns)
{
    return (floor((ns - RING_NS / 2) / RING_NS) + 1.0) * RING_NS + RING_NS / 2;
}

static unsigned ring_read_value(gen *g, int addr)
{
    switch (addr) {
    case ADDR_CTRL:  return g->ctrl;
    case ADDR_EVSEL: return g->evsel;
    case ADDR_CNTEN: return g->cnten;
    default:         return 0;
    }
}

static void ring_apply_write(gen *g, int addr, uint32_t data, int from, int to)
{
    switch (addr) {
    case ADDR_CTRL:
        g->ctrl = data & 0x3F;
        view_change(g, &g->view_ctrl, g->ctrl, from, to);
        break;
    case ADDR_EVSEL:
        g->evsel = data & 0xFFFF;
        view_change(g, &g->view_evsel, g->evsel, from, to);
        break;
    case ADDR_CNTEN:
        g->cnten = data & 0xF;
        view_change(g, &g->view_cnten, g->cnten, from, to);
        break;
    default:
        break;
    }
}

// Lists a packet before the current row
static void ring_send_kind(gen *g, int kind, uint64_t packet)
{
    ring_entry *e;
    int rsp = (int)((packet >> 41) & 1), write = (int)((packet >> 40) & 1);
    int node = (int)((packet >> 36) & 15), addr = (int)((packet >> 32) & 15);
    uint32_t data = (uint32_t)packet;
    double present, sample;
    int served;

    if (g->ring_count == MAX_RING)
        fail(g, "too many ring packets");
    e = &g->ring[g->ring_count++];
    memset(e, 0, sizeof *e);
    e->row = g->row;
    e->kind = kind;
    e->packet = packet;
    e->counter = -1;
    e->counter_high = -1;
    e->snapshot_row = -1;

    if (kind == RING_NORMAL) {
        if (!g->ring_rst_n || g->row < g->ring_release_row + 4)
            fail(g, "ring packet listed during ring reset");
        present = row_drive_ns(g->row);
        if (present < g->ring_last_present)
            present = g->ring_last_present;
        present = next_falling(present);
    } else {
        double release = next_rising(row_drive_ns(g->ring_reset_release));

        if (g->ring_rst_n)
            fail(g, "reset-edge packet listed outside ring reset");
        present = release + RING_NS / 2 + (kind == RING_FIRST ? RING_NS : 0.0);
    }
    g->ring_last_present = present;
    sample = present + RING_NS / 2;
    e->sample_ns = sample;
    e->sample_first = row_of_ns(sample) - 1;
    e->sample_last = row_of_ns(sample) + 1;
    if (e->sample_last > g->ring_last_sample)
        g->ring_last_sample = e->sample_last;

    served = kind != RING_PROBE && !rsp && node == RING_NODE;
    e->expect_valid = kind != RING_PROBE;
    e->expect = packet;
    e->data_high = (uint32_t)packet;
    if (!served)
        return;

    e->expect |= 1ULL << 41;
    if (write) {
        ring_apply_write(g, addr, data, e->sample_first, e->sample_last + 4);
    } else if (addr >= 4 && addr <= 11) {
        int k = (addr - 4) / 2;

        if (e->row < g->core_release_row + COUNTER_SETTLE || e->row < g->ring_release_row + COUNTER_SETTLE)
            fail(g, "counter read too soon after a reset");
        e->expect &= ~0xFFFFFFFFULL;
        if (addr & 1)
            e->counter_high = k;
        else
            e->counter = k;
    } else {
        e->expect = (e->expect & ~0xFFFFFFFFULL) | ring_read_value(g, addr);
    }
    e->data_high = (uint32_t)e->expect;
}

static void ring_send(gen *g, uint64_t packet)
{
    ring_send_kind(g, RING_NORMAL, packet);
}

static void ring_write(gen *g, int addr, uint32_t data)
{
    ring_send(g, ring_packet(0, 1, RING_NODE, addr, data));
}

static void ring_read(gen *g, int addr)
{
    ring_send(g, ring_packet(0, 0, RING_NODE, addr, 0));
}

// Waits until the last packet has been sampled and its setting reached clk
static void ring_settle(gen *g)
{
    while (g->row <= g->ring_last_sample + 12)
        step(g);
}

// The ring-side registers clear at the first ring edge in reset, and the
// clk-side copies follow within a few cycles
static void ring_reset_begin(gen *g, int rows)
{
    int from = g->row;
    int to = row_of_ns(next_rising(row_drive_ns(from))) + 4;
    ring_entry *mark;

    if (g->row <= g->ring_last_sample + 2)
        fail(g, "ring reset with a packet in flight");
    g->ring_rst_n = 0;
    g->ring_reset_release = from + rows;
    g->ring_release_row = MAX_ROWS;
    g->ctrl = g->evsel = g->cnten = 0;
    view_change(g, &g->view_ctrl, 0, from - 1, to);
    view_change(g, &g->view_evsel, 0, from - 1, to);
    view_change(g, &g->view_cnten, 0, from - 1, to);

    mark = &g->ring[g->ring_count++];
    memset(mark, 0, sizeof *mark);
    mark->row = g->row;
    mark->kind = RING_RESET_MARK;
}

static void ring_reset_end(gen *g)
{
    if (g->row != g->ring_reset_release)
        fail(g, "ring reset released at row %d, planned %d", g->row, g->ring_reset_release);
    g->ring_rst_n = 1;
    g->ring_release_row = g->row;
    if (g->ring_last_present < next_rising(row_drive_ns(g->row)) + RING_NS / 2)
        g->ring_last_present = next_rising(row_drive_ns(g->row)) + RING_NS / 2;
}

// ============================================================================
// Vector file
// ============================================================================

static void resolve_counters(gen *g)
{
    uint32_t hold[4] = { 0, 0, 0, 0 };

    for (int i = 0; i < g->ring_count; i++) {
        ring_entry *e = &g->ring[i];

        if (e->kind == RING_RESET_MARK) {
            memset(hold, 0, sizeof hold);
            continue;
        }
        if (e->counter >= 0) {
            uint64_t low = UINT64_MAX, high = 0;
            int first = e->sample_first - SNAPSHOT_ROWS;
            int last = e->sample_last + 2;

            if (e->sample_last >= g->row)
                fail(g, "counter read past the last row");
            if (e->snapshot_row >= 0) {
                first = e->snapshot_row - SNAPSHOT_GAP;
                last = e->snapshot_row + SNAPSHOT_GAP;
            }
            for (int row = first; row <= last; row++) {
                if (g->rows[row].count_low[e->counter] < low)
                    low = g->rows[row].count_low[e->counter];
                if (g->rows[row].count_high[e->counter] > high)
                    high = g->rows[row].count_high[e->counter];
            }
            if (e->snapshot_row >= 0 && low != high)
                fail(g, "counter %d counts within %d rows of the snapshot at row %d", e->counter, SNAPSHOT_GAP,
                     e->snapshot_row);
            if ((low >> 32) != (high >> 32))
                fail(g, "counter range crosses 2^32");
            e->expect |= (uint32_t)low;
            e->data_high = (uint32_t)high;
            hold[e->counter] = (uint32_t)(low >> 32) & 0xFFFF;
        } else if (e->counter_high >= 0) {
            e->expect |= hold[e->counter_high];
            e->data_high = hold[e->counter_high];
        }
    }
}

// Each line is one word for $readmemh, fields in hex digits with '_' between
// them. A cycle row (1) holds the inputs of one clk cycle, then the expected
// outputs and a mask of fields left open (bit 0 cmpl_valid up to bit 9
// lsu_st_data, in port order). A ring row (2) lists a packet before the cycle
// row that follows it: kind, packet, expected response valid and packet, and
// the highest data value accepted. Row 3 ends the file.
static void write_vectors(gen *g, const char *folder)
{
    char path[512];
    FILE *file;
    int ring_index = 0;

    resolve_counters(g);
    snprintf(path, sizeof path, "%s/%s.hex", folder, g->name);
    file = fopen(path, "w");
    if (file == NULL)
        fail(g, "cannot write %s", path);
    fprintf(file, "// generated by model/fgu_gen.c; do not edit\n");
    fprintf(file, "// test=%s, %d cycles\n", g->name, g->row);

    for (int n = 0; n < g->row; n++) {
        row_record *r = &g->rows[n];

        for (; ring_index < g->ring_count && g->ring[ring_index].row <= n; ring_index++) {
            ring_entry *e = &g->ring[ring_index];

            if (e->kind == RING_RESET_MARK)
                continue;
            fprintf(file, "%x_%x_%011llx_%x_%011llx_%08x_%029x\n", ROW_RING, e->kind,
                    (unsigned long long)e->packet, e->expect_valid, (unsigned long long)e->expect, e->data_high, 0);
        }
        if (r->note != NULL)
            fprintf(file, "// row %d: %s\n", n, r->note);
        fprintf(file,
                "%x_%x_%x_%x_%02x_%02x_%02x_%02x_%x_%x_%x_%02x_%016llx_%x_%x_%02x_%x_%x_%x_%x_%x_%x_%016llx_%03x\n",
                ROW_CYCLE, (r->measure << 3) | (r->rst_n << 2) | (r->ring_rst_n << 1), r->pick_valid, r->pick_tid,
                r->pick_opcode, r->pick_rs1, r->pick_rs2, r->pick_rd, r->pick_rm, r->ld_valid, r->ld_tid,
                r->ld_rd, (unsigned long long)r->ld_data, r->cmpl_valid, r->cmpl_tid, r->cmpl_flags,
                r->cmpl_fcc, r->cmpl_unfinished, r->cmpl_killed, r->ld_ready, r->st_valid, r->st_tid,
                (unsigned long long)r->st_data, r->mask);
    }
    fprintf(file, "%x_%061x\n", ROW_END, 0);
    fclose(file);
}

// ============================================================================
// Values
// ============================================================================

static uint64_t random_double(gen *g, int spread)
{
    uint64_t sign = next_random(g) & 0x8000000000000000ULL;
    uint64_t exponent = (uint64_t)(1023 - spread + random_below(g, 2 * spread + 1));

    return sign | (exponent << 52) | (next_random(g) & 0x000FFFFFFFFFFFFFULL);
}

static uint64_t random_single(gen *g, int spread)
{
    uint64_t sign = next_random(g) & 0x80000000ULL;
    uint64_t exponent = (uint64_t)(127 - spread + random_below(g, 2 * spread + 1));

    return (next_random(g) & 0xFFFFFFFF00000000ULL) | sign | (exponent << 23) | (next_random(g) & 0x7FFFFFULL);
}

static uint64_t random_value(gen *g)
{
    switch (random_below(g, 4)) {
    case 0:  return random_single(g, 30);
    case 1:  return next_random(g);
    default: return random_double(g, 40);
    }
}

static int is_normal_double(uint64_t x)
{
    uint64_t exponent = (x >> 52) & 0x7FF;

    return exponent != 0 && exponent != 0x7FF;
}

static int is_normal_single(uint64_t x)
{
    uint64_t exponent = (x >> 23) & 0xFF;

    return exponent != 0 && exponent != 0xFF;
}

static const uint32_t single_table[28] = {
    0x00000000, 0x80000000, 0x3F800000, 0xBF800000,   // zeros, one
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFE12345,   // infinities, quiet NaNs
    0x7F800001, 0xFFA00000, 0x7F7FFFFF, 0xFF7FFFFF,   // signaling NaNs, largest
    0x00800000, 0x80800001, 0x3F800001, 0x33800000,   // smallest normal, 1 + ulp, 2^-24
    0x40000000, 0x40400000, 0x3EAAAAAB, 0x5F000000,   // 2, 3, 1/3, 2^63
    0xDF000000, 0x40490FDB, 0xC2F6E979, 0x7E800000,   // -2^63, pi, -123.456, 2^126
    0x3F000000, 0x01400000, 0x34400000, 0xBFE00000    // 0.5, 1.5 * 2^-125, 3 * 2^-24, -1.75
};

static const uint64_t double_table[28] = {
    0x0000000000000000ULL, 0x8000000000000000ULL, 0x3FF0000000000000ULL, 0xBFF0000000000000ULL,
    0x7FF0000000000000ULL, 0xFFF0000000000000ULL, 0x7FF8000000000000ULL, 0xFFFC000012345678ULL,
    0x7FF0000000000001ULL, 0xFFF4000000000000ULL, 0x7FEFFFFFFFFFFFFFULL, 0xFFEFFFFFFFFFFFFFULL,
    0x0010000000000000ULL, 0x8010000000000001ULL, 0x3FF0000000000001ULL, 0x3CA0000000000000ULL,
    0x4000000000000000ULL, 0x4008000000000000ULL, 0x3FD5555555555555ULL, 0x43E0000000000000ULL,
    0xC3E0000000000000ULL, 0x400921FB54442D18ULL, 0xC05EDD2F1A9FBE77ULL, 0x7FD0000000000000ULL,
    0x3FE0000000000000ULL, 0x0028000000000000ULL, 0x3CB8000000000000ULL, 0xBFFC000000000000ULL
};

// Index pairs whose rounding or special outcome is checked in all four modes
static const int rounding_pairs_add[][2] = {
    { 2, 15 }, { 14, 15 }, { 3, 15 }, { 2, 26 }, { 10, 10 }, { 11, 11 }, { 2, 3 },
    { 1, 1 }, { 0, 1 }, { 21, 18 }, { 22, 21 }, { 19, 2 }, { 4, 5 }, { 8, 2 }, { 6, 4 }
};
static const int rounding_pairs_sub[][2] = {
    { 2, 2 }, { 10, 11 }, { 11, 10 }, { 15, 2 }, { 21, 18 }, { 0, 0 }, { 1, 0 }, { 4, 4 },
    { 27, 17 }, { 23, 10 }, { 14, 14 }, { 13, 13 }, { 18, 18 }
};
static const int rounding_pairs_mul[][2] = {
    { 14, 14 }, { 18, 17 }, { 10, 16 }, { 11, 16 }, { 23, 23 }, { 21, 22 }, { 0, 4 },
    { 1, 3 }, { 5, 1 }, { 9, 2 }, { 7, 16 }, { 12, 16 }, { 25, 17 }
};

static const uint32_t convert_singles[10] = {
    0x00000000, 0x80000000, 0x3FC00000, 0xC0200000, 0x5F000000,
    0xDF000000, 0x5EFFFFFF, 0x7FC00000, 0xFF800001, 0xFF800000
};
static const uint64_t convert_doubles[10] = {
    0x8000000000000000ULL, 0x3FF8000000000000ULL, 0xC004000000000000ULL, 0x43E0000000000000ULL,
    0xC3E0000000000000ULL, 0xC3E0000000000001ULL, 0x43DFFFFFFFFFFFFFULL, 0x7FF0000000000001ULL,
    0x7FEFFFFFFFFFFFFFULL, 0x47EFFFFFF0000000ULL
};
static const uint64_t convert_integers[8] = {
    0x0000000000000000ULL, 0x0000000000000001ULL, 0xFFFFFFFFFFFFFFFFULL, 0x7FFFFFFFFFFFFFFFULL,
    0x8000000000000000ULL, 0x0020000000000001ULL, 0x0000000001000001ULL, 0xFEDCBA9876543211ULL
};

static const uint64_t graphics_edges[9] = {
    0x7FFF8000FFFF0000ULL, 0x00FF00FF00FF00FFULL, 0xFFFFFFFFFFFFFFFFULL, 0x0000000000000000ULL,
    0x8000800080008000ULL, 0x7FFF7FFF7FFF7FFFULL, 0x0123456789ABCDEFULL, 0xFEDCBA9876543210ULL,
    0x80000000FFFFFFFFULL
};

static uint64_t upper_noise(gen *g, uint32_t single)
{
    return (next_random(g) & 0xFFFFFFFF00000000ULL) | single;
}

// ============================================================================
// Instruction streams
// ============================================================================

#define STREAM_MAX 4096

typedef struct {
    int      is_load, opcode, rs1, rs2, rd, rm;
    uint64_t data;
} instruction;

typedef struct {
    instruction item[STREAM_MAX];
    int         head, count;
    int         next_dest, pending[4], pending_count;
} stream;

static stream streams[THREADS];

static void stream_reset(void)
{
    memset(streams, 0, sizeof streams);
}

static void stream_push(int tid, instruction in)
{
    stream *s = &streams[tid];

    if (s->head + s->count >= STREAM_MAX) {
        fprintf(stderr, "fgu_gen: stream %d full\n", tid);
        exit(1);
    }
    s->item[s->head + s->count++] = in;
}

static void stream_load(int tid, int rd, uint64_t data)
{
    instruction in = { 1, 0, 0, 0, rd, 0, data };

    stream_push(tid, in);
}

static void stream_op(int tid, int opcode, int rs1, int rs2, int rd, int rm)
{
    instruction in = { 0, opcode, rs1, rs2, rd, rm, 0 };

    stream_push(tid, in);
}

static void stream_flush_stores(int tid)
{
    stream *s = &streams[tid];

    for (int i = 0; i < s->pending_count; i++)
        stream_op(tid, FGU_OP_STORE, 0, 0, s->pending[i], 0);
    s->pending_count = 0;
}

// Results go to registers 28..31 and are stored in groups of four
static void stream_checked(int tid, int opcode, int rs1, int rs2, int rm)
{
    stream *s = &streams[tid];
    int rd = 28 + s->next_dest;

    if (!fgu_op_writes_register((unsigned)opcode)) {
        stream_op(tid, opcode, rs1, rs2, 28, rm);
        return;
    }
    s->next_dest = (s->next_dest + 1) & 3;
    stream_op(tid, opcode, rs1, rs2, rd, rm);
    s->pending[s->pending_count++] = rd;
    if (s->pending_count == 4)
        stream_flush_stores(tid);
}

static int can_issue(gen *g, int tid, const instruction *in)
{
    unsigned reads = operand_reads((unsigned)in->opcode);
    int source[3] = { in->rs1, in->rs2, in->rd };
    int row = g->row;

    for (int s = 0; s < 3; s++) {
        if (!(reads & (1u << s)))
            continue;
        if (g->load_pending[tid][source[s]] || !g->arch_known[tid][source[s]])
            return 0;
        if (row < g->ready_row[tid][source[s]])
            return 0;
    }
    if (fgu_op_writes_register((unsigned)in->opcode)) {
        if (g->load_pending[tid][in->rd] || row - g->load_row[tid][in->rd] <= 1)
            return 0;
        if (g->bank_run[pair_of(tid)] >= BANK_RUN_LIMIT)
            return 0;
    }
    if (pipe_disabled(g, fgu_op_pipe((unsigned)in->opcode), row) < 0)
        return 0;
    return 1;
}

static int can_load(gen *g, int tid, int rd)
{
    return !g->load_pending[tid][rd] && g->row - g->writer_row[tid][rd] > 8 && g->queue_count < MAX_LOADS - 1;
}

static void stream_run(gen *g)
{
    int turn = 0, stalled = 0;

    for (;;) {
        int busy = 0, issued = 0;

        // Loads leave the stream as soon as their register is free
        for (int t = 0; t < THREADS; t++) {
            stream *s = &streams[t];

            while (s->count && s->item[s->head].is_load && can_load(g, t, s->item[s->head].rd)) {
                load(g, t, s->item[s->head].rd, s->item[s->head].data);
                s->head++;
                s->count--;
            }
            busy |= s->count != 0;
        }
        if (!busy && g->queue_count == 0)
            break;

        for (int k = 0; k < THREADS && !issued; k++) {
            int t = (turn + k) % THREADS;
            stream *s = &streams[t];
            instruction *in = &s->item[s->head];

            if (!s->count || in->is_load || !can_issue(g, t, in))
                continue;
            pick(g, t, in->opcode, in->rs1, in->rs2, in->rd, in->rm);
            s->head++;
            s->count--;
            issued = 1;
            turn = t + 1;
        }
        stalled = issued ? 0 : stalled + 1;
        if (stalled > 200)
            fail(g, "instruction streams stalled");
        step(g);
    }
}

// ============================================================================
// Random traffic
// ============================================================================

typedef struct {
    int      rows;
    int      sustained;     // one issue every row, threads in turn
    int      issue_percent;
    int      load_percent;
    int      traps;         // subnormal operands and unknown opcodes allowed
    unsigned pipes;         // bit per pipe, bit 4 for stores
    int      registers;
} traffic_options;

static const int ga_opcodes[] = { 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x10, 0x13, 0x15, 0x17 };
static const int gm_opcodes[] = { 0x20, 0x21 };
static const int fa_opcodes[] = { 0x30, 0x31, 0x32, 0x33, 0x34, 0x35, 0x36, 0x37, 0x38, 0x39, 0x3A, 0x3B };
static const int fm_opcodes[] = { 0x28, 0x29 };
static const int unknown_opcodes[] = { 0x00, 0x09, 0x0E, 0x18, 0x1F, 0x22, 0x27, 0x2A, 0x2F, 0x3C, 0x3F };

#define COUNT_OF(array) ((int)(sizeof(array) / sizeof((array)[0])))

static int random_opcode(gen *g, int pipe)
{
    switch (pipe) {
    case FGU_PIPE_GA: return ga_opcodes[random_below(g, COUNT_OF(ga_opcodes))];
    case FGU_PIPE_GM: return gm_opcodes[random_below(g, COUNT_OF(gm_opcodes))];
    case FGU_PIPE_FA: return fa_opcodes[random_below(g, COUNT_OF(fa_opcodes))];
    case FGU_PIPE_FM: return fm_opcodes[random_below(g, COUNT_OF(fm_opcodes))];
    case FGU_PIPE_ST: return FGU_OP_STORE;
    default:          return unknown_opcodes[random_below(g, COUNT_OF(unknown_opcodes))];
    }
}

// Picks a readable register, preferring one that holds a normal number
static int random_source(gen *g, int tid, int opcode, int registers)
{
    int chosen = -1;

    for (int attempt = 0; attempt < 6; attempt++) {
        int r = random_below(g, registers);
        uint64_t value = g->arch[tid][r];

        if (!g->arch_known[tid][r] || g->row < g->ready_row[tid][r])
            continue;
        chosen = r;
        if ((opcode & 1) ? is_normal_double(value) : is_normal_single(value))
            break;
    }
    return chosen;
}

static int traffic_candidate(gen *g, int tid, const traffic_options *options, instruction *in)
{
    static const int weight[5] = { 25, 15, 25, 20, 15 };
    int total = 0, choice, pipe = FGU_PIPE_NONE;
    int rs1, rs2, rd;
    fgu_outcome outcome;

    for (int p = 0; p < 5; p++)
        if (options->pipes & (1u << p))
            total += weight[p];
    choice = random_below(g, total);
    for (int p = 0; p < 5; p++) {
        if (!(options->pipes & (1u << p)))
            continue;
        if (choice < weight[p]) {
            pipe = p;
            break;
        }
        choice -= weight[p];
    }
    if (options->traps && random_below(g, 100) < 2)
        pipe = FGU_PIPE_NONE;

    in->is_load = 0;
    in->opcode = random_opcode(g, pipe);
    in->rm = random_below(g, 4);
    rs1 = random_source(g, tid, in->opcode, options->registers);
    rs2 = random_source(g, tid, in->opcode, options->registers);
    rd = in->opcode == FGU_OP_STORE || in->opcode == FGU_OP_PDIST
             ? random_source(g, tid, in->opcode, options->registers)
             : random_below(g, options->registers);
    if (rs1 < 0 || rs2 < 0 || rd < 0)
        return 0;
    in->rs1 = rs1;
    in->rs2 = rs2;
    in->rd = rd;
    if (!can_issue(g, tid, in))
        return 0;
    if (g->kill_until[tid] >= g->row)
        return 1;
    if (pipe_disabled(g, fgu_op_pipe((unsigned)in->opcode), g->row) > 0)
        return options->traps;
    fgu_op_execute((unsigned)in->opcode, (unsigned)in->rm, g->arch[tid][rs1], g->arch[tid][rs2], g->arch[tid][rd],
                   &outcome);
    return !outcome.unfinished || options->traps;
}

static void traffic_load(gen *g, const traffic_options *options)
{
    int tid = random_below(g, THREADS);
    int rd = random_below(g, options->registers);
    uint64_t data = random_value(g);

    if (!can_load(g, tid, rd) || g->queue_count > 2)
        return;
    if (options->traps && random_below(g, 100) < 4)
        data = next_random(g) & 0x000FFFFFFFFFFFFFULL;
    load(g, tid, rd, data);
}

static void traffic(gen *g, const traffic_options *options)
{
    for (int i = 0; i < options->rows; i++) {
        int issue = options->sustained || random_below(g, 100) < options->issue_percent;

        if (random_below(g, 100) < options->load_percent)
            traffic_load(g, options);
        for (int attempt = 0; issue && attempt < 24; attempt++) {
            int tid = options->sustained ? g->row % THREADS : random_below(g, THREADS);
            instruction in;

            if (traffic_candidate(g, tid, options, &in)) {
                pick(g, tid, in.opcode, in.rs1, in.rs2, in.rd, in.rm);
                break;
            }
        }
        if (options->sustained && !g->pick_valid)
            fail(g, "sustained traffic found no operation");
        step(g);
    }
}

static void load_registers(gen *g, int registers)
{
    for (int r = 0; r < registers; r++)
        for (int t = 0; t < THREADS; t++)
            load(g, t, r, random_value(g));
    drain_loads(g);
}

// ============================================================================
// Test frame
// ============================================================================

static row_record rows_store[MAX_ROWS];
static planned    plan_store[MAX_ROWS];
static gen        generator;

static gen *begin_test(const char *name, uint64_t seed)
{
    gen *g = &generator;

    memset(g, 0, sizeof *g);
    memset(rows_store, 0, sizeof rows_store);
    memset(plan_store, 0, sizeof plan_store);
    stream_reset();
    g->name = name;
    g->seed = seed;
    g->rows = rows_store;
    g->plan = plan_store;
    for (int t = 0; t < THREADS; t++) {
        g->kill_until[t] = -1;
        for (int r = 0; r < REGISTERS; r++) {
            g->writer_row[t][r] = -100;
            g->load_row[t][r] = -100;
        }
    }
    g->ring_last_sample = -100;
    g->core_release_row = MAX_ROWS;

    // Both resets are held from the first row
    g->rst_n = 0;
    ring_reset_begin(g, POWER_UP_ROWS);
    return g;
}

static void power_up(gen *g)
{
    note(g, "power-up reset");
    idle(g, POWER_UP_ROWS - g->row);
    g->rst_n = 1;
    ring_reset_end(g);
    idle(g, 4);
}

static void finish(gen *g, const char *folder)
{
    drain_loads(g);
    while (g->row < g->last_issue_row + 12 || g->row < g->ring_last_sample + 24)
        step(g);
    write_vectors(g, folder);
    printf("%-10s %6d rows\n", g->name, g->row);
}

// ============================================================================
// Pipes test
// ============================================================================

static int outcome_clean(int opcode, int rm, uint64_t rs1, uint64_t rs2, uint64_t rd)
{
    fgu_outcome outcome;

    fgu_op_execute((unsigned)opcode, (unsigned)rm, rs1, rs2, rd, &outcome);
    return !outcome.unfinished;
}

static void pipes_float(gen *g, int tid, int is_double)
{
    uint64_t value[28];
    int add = is_double ? FGU_OP_FADDD : FGU_OP_FADDS;
    int sub = is_double ? FGU_OP_FSUBD : FGU_OP_FSUBS;
    int mul = is_double ? FGU_OP_FMULD : FGU_OP_FMULS;
    int cmp = is_double ? FGU_OP_FCMPD : FGU_OP_FCMPS;
    static const int compared[16] = { 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 16, 27 };

    for (int r = 0; r < 28; r++) {
        value[r] = is_double ? double_table[r] : upper_noise(g, single_table[r]);
        stream_load(tid, r, value[r]);
    }
    for (int r = 0; r < 28; r += 3)
        stream_op(tid, FGU_OP_STORE, 0, 0, r, 0);

    // Rounding and special cases in every mode
    for (int rm = 0; rm < 4; rm++) {
        for (int i = 0; i < COUNT_OF(rounding_pairs_add); i++) {
            int a = rounding_pairs_add[i][0], b = rounding_pairs_add[i][1];

            if (outcome_clean(add, rm, value[a], value[b], 0))
                stream_checked(tid, add, a, b, rm);
        }
        for (int i = 0; i < COUNT_OF(rounding_pairs_sub); i++) {
            int a = rounding_pairs_sub[i][0], b = rounding_pairs_sub[i][1];

            if (outcome_clean(sub, rm, value[a], value[b], 0))
                stream_checked(tid, sub, a, b, rm);
        }
        for (int i = 0; i < COUNT_OF(rounding_pairs_mul); i++) {
            int a = rounding_pairs_mul[i][0], b = rounding_pairs_mul[i][1];

            if (outcome_clean(mul, rm, value[a], value[b], 0))
                stream_checked(tid, mul, a, b, rm);
        }
    }

    // Random pairs of table values
    for (int i = 0; i < 120; i++) {
        int opcode = i % 3 == 0 ? add : i % 3 == 1 ? sub : mul;
        int a = random_below(g, 28), b = random_below(g, 28), rm = random_below(g, 4);

        if (outcome_clean(opcode, rm, value[a], value[b], 0))
            stream_checked(tid, opcode, a, b, rm);
    }

    // Compares of every special against every other
    for (int i = 0; i < COUNT_OF(compared); i++)
        for (int j = 0; j < COUNT_OF(compared); j++)
            stream_checked(tid, cmp, compared[i], compared[j], random_below(g, 4));
    stream_flush_stores(tid);

    // Normal operands with every alignment distance and with cancellation
    for (int pass = 0; pass < 2; pass++) {
        int bits = is_double ? 56 : 27;

        for (int k = 0; k < 14; k++) {
            uint64_t x = is_double ? random_double(g, 30) : random_single(g, 20);
            uint64_t y;
            int shift = pass == 0 ? (k * bits) / 13 : 0;

            if (is_double) {
                y = x - ((uint64_t)shift << 52);
                if (pass == 1)
                    y = (x ^ 0x8000000000000000ULL) + (uint64_t)(random_below(g, 5) - 2);
                if (random_below(g, 2))
                    y ^= 0x8000000000000000ULL;
            } else {
                uint32_t low = (uint32_t)x - ((uint32_t)shift << 23);

                if (pass == 1)
                    low = ((uint32_t)x ^ 0x80000000u) + (uint32_t)(random_below(g, 5) - 2);
                if (random_below(g, 2))
                    low ^= 0x80000000u;
                y = upper_noise(g, low);
            }
            value[2 * k] = x;
            value[2 * k + 1] = y;
            stream_load(tid, 2 * k, x);
            stream_load(tid, 2 * k + 1, y);
        }
        for (int k = 0; k < 14; k++) {
            for (int o = 0; o < 3; o++) {
                int opcode = o == 0 ? add : o == 1 ? sub : mul;
                int rm = random_below(g, 4);

                if (outcome_clean(opcode, rm, value[2 * k], value[2 * k + 1], 0))
                    stream_checked(tid, opcode, 2 * k, 2 * k + 1, rm);
            }
            stream_checked(tid, cmp, 2 * k, 2 * k + 1, 0);
        }
        stream_flush_stores(tid);
    }
}

static void pipes_convert(gen *g, int tid)
{
    uint64_t value[28];

    for (int i = 0; i < 10; i++)
        value[i] = upper_noise(g, convert_singles[i]);
    for (int i = 0; i < 10; i++)
        value[10 + i] = convert_doubles[i];
    for (int i = 0; i < 8; i++)
        value[20 + i] = convert_integers[i];
    for (int r = 0; r < 28; r++)
        stream_load(tid, r, value[r]);

    for (int rm = 0; rm < 4; rm++) {
        for (int i = 0; i < 10; i++) {
            if (rm == 0 || i % 3 == 0)
                stream_checked(tid, FGU_OP_FSTOD, random_below(g, 28), i, rm);
            stream_checked(tid, FGU_OP_FSTOX, random_below(g, 28), i, rm);
            if (outcome_clean(FGU_OP_FDTOS, rm, 0, value[10 + i], 0))
                stream_checked(tid, FGU_OP_FDTOS, random_below(g, 28), 10 + i, rm);
            stream_checked(tid, FGU_OP_FDTOX, random_below(g, 28), 10 + i, rm);
        }
        for (int i = 0; i < 8; i++) {
            stream_checked(tid, FGU_OP_FXTOS, random_below(g, 28), 20 + i, rm);
            stream_checked(tid, FGU_OP_FXTOD, random_below(g, 28), 20 + i, rm);
        }
    }
    stream_flush_stores(tid);

    // Random fractions into integers
    for (int k = 0; k < 14; k++) {
        uint64_t x = random_double(g, 12);
        uint64_t y = (next_random(g) & 0xFFFFFFFF00000000ULL) | (uint32_t)random_single(g, 12);

        value[2 * k] = x;
        value[2 * k + 1] = y;
        stream_load(tid, 2 * k, x);
        stream_load(tid, 2 * k + 1, y);
    }
    for (int k = 0; k < 14; k++) {
        int rm = random_below(g, 4);

        stream_checked(tid, FGU_OP_FDTOX, 0, 2 * k, rm);
        stream_checked(tid, FGU_OP_FSTOX, 0, 2 * k + 1, rm);
        if (outcome_clean(FGU_OP_FDTOS, rm, 0, value[2 * k], 0))
            stream_checked(tid, FGU_OP_FDTOS, 0, 2 * k, rm);
        stream_checked(tid, FGU_OP_FSTOD, 0, 2 * k + 1, rm);
        stream_checked(tid, FGU_OP_FXTOD, 0, 2 * k + 1, rm);
        stream_checked(tid, FGU_OP_FXTOS, 0, 2 * k, rm);
    }
    stream_flush_stores(tid);
}

static void pipes_graphics(gen *g, int tid)
{
    static const int simple[8] = { 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08 };

    for (int r = 0; r < 28; r++)
        stream_load(tid, r, r < COUNT_OF(graphics_edges) ? graphics_edges[r] : next_random(g));

    for (int i = 0; i < 8; i++)
        for (int k = 0; k < 12; k++)
            stream_checked(tid, simple[i], random_below(g, 28), random_below(g, 28), random_below(g, 4));
    for (int offset = 0; offset < 8; offset++)
        for (int k = 0; k < 4; k++)
            stream_checked(tid, FGU_OP_FALIGNDATA + offset, random_below(g, 28), random_below(g, 28),
                           random_below(g, 4));
    for (int k = 0; k < 20; k++)
        stream_checked(tid, FGU_OP_FMUL8X16, random_below(g, 28), random_below(g, 28), random_below(g, 4));
    stream_flush_stores(tid);

    // Pixel distance accumulates into the register it writes
    for (int k = 0; k < 20; k++) {
        int rd = 28 + (k & 3);

        stream_op(tid, FGU_OP_PDIST, random_below(g, 28), random_below(g, 28), rd, random_below(g, 4));
        if ((k & 3) == 3)
            for (int r = 28; r < 32; r++)
                stream_op(tid, FGU_OP_STORE, 0, 0, r, 0);
    }
}

// Products within 256 of zero in every lane. A negative product of -128 or
// more rounds up to 0, which takes a carry through every bit of the lane.
static void pipes_pixel_rounding(gen *g, int tid, int count)
{
    for (int k = 0; k < count; k++) {
        uint64_t pixels = next_random(g) & 0xFFFFFFFF00000000ULL, scales = 0;
        int r = 2 * (k % 14);

        for (int lane = 0; lane < 4; lane++) {
            int pixel = 1 + random_below(g, k % 2 ? 255 : 4);
            int scale = (random_below(g, 513) - 256) / pixel;

            pixels |= (uint64_t)pixel << (8 * lane);
            scales |= (uint64_t)(uint16_t)scale << (16 * lane);
        }
        stream_load(tid, r, pixels);
        stream_load(tid, r + 1, scales);
        stream_checked(tid, FGU_OP_FMUL8X16, r, r + 1, random_below(g, 4));
    }
    stream_flush_stores(tid);
}

// One operand is shared by a batch of up to 27 operations. It sits in
// register 27 and the other operands in registers 0..26.
typedef struct {
    uint64_t shared, other[27];
    int      opcode[27], rm[27], swap[27];
    int      count, flags_only;
} shared_batch;

static void shared_flush(int tid, shared_batch *batch)
{
    if (batch->count == 0)
        return;
    stream_load(tid, 27, batch->shared);
    for (int k = 0; k < batch->count; k++)
        stream_load(tid, k, batch->other[k]);
    for (int k = 0; k < batch->count; k++) {
        int rs1 = batch->swap[k] ? k : 27, rs2 = batch->swap[k] ? 27 : k;

        if (batch->flags_only)
            stream_op(tid, batch->opcode[k], rs1, rs2, 28 + (k & 3), batch->rm[k]);
        else
            stream_checked(tid, batch->opcode[k], rs1, rs2, batch->rm[k]);
    }
    stream_flush_stores(tid);
    batch->count = 0;
}

static void shared_add(int tid, shared_batch *batch, int opcode, int rm, uint64_t other, int swap)
{
    uint64_t rs1 = swap ? other : batch->shared, rs2 = swap ? batch->shared : other;

    if (!outcome_clean(opcode, rm, rs1, rs2, 0))
        return;
    batch->other[batch->count] = other;
    batch->opcode[batch->count] = opcode;
    batch->rm[batch->count] = rm;
    batch->swap[batch->count] = swap;
    if (++batch->count == 27)
        shared_flush(tid, batch);
}

static void shared_begin(gen *g, shared_batch *batch, int is_double)
{
    if (batch->count == 0)
        batch->shared = is_double ? random_double(g, 20) & ~0x8000000000000000ULL
                                  : random_single(g, 20) & ~0x80000000ULL;
}

// The smaller operand holds its implicit one and one fraction bit, shifted
// by one to five places past that bit, as rs1 and as rs2
static void pipes_alignment(gen *g, int tid, int is_double, int first_bit, int last_bit)
{
    shared_batch batch = { .count = 0, .flags_only = 0 };

    for (int bit = first_bit; bit <= last_bit; bit++) {
        for (int distance = bit + 1; distance <= bit + 5; distance++) {
            for (int swap = 0; swap < 2; swap++) {
                int opcode = (is_double ? FGU_OP_FADDD : FGU_OP_FADDS) + 2 * random_below(g, 2);
                uint64_t small;

                shared_begin(g, &batch, is_double);
                if (is_double) {
                    small = (batch.shared & 0x7FF0000000000000ULL) - ((uint64_t)distance << 52);
                    small |= (1ULL << bit) | (next_random(g) & 0x8000000000000000ULL);
                } else {
                    uint32_t low = (((uint32_t)batch.shared & 0x7F800000u) - ((uint32_t)distance << 23)) | (1u << bit);

                    small = upper_noise(g, low | ((uint32_t)next_random(g) & 0x80000000u));
                }
                shared_add(tid, &batch, opcode, random_below(g, 4), small, swap);
            }
        }
    }
    shared_flush(tid, &batch);
}

// Neighbours that first differ at one bit, with a one just below it in both,
// for every position. The leading one of the difference then falls on the
// first differing bit or the one below it, the hard case for leading-zero
// anticipation.
static void pipes_borrow(gen *g, int tid, int is_double)
{
    int fraction_bits = is_double ? 52 : 23;
    uint64_t sign = is_double ? 0x8000000000000000ULL : 0x80000000ULL;
    int pair = 0;

    for (int bit = 1; bit < fraction_bits; bit++) {
        for (int lower_smaller = 0; lower_smaller < 2; lower_smaller++) {
            uint64_t below = (1ULL << (bit - 1)) - 1;
            uint64_t noise = next_random(g) & below;
            int subtract = random_below(g, 2), swap = random_below(g, 2), rm = random_below(g, 4);
            int opcode = (is_double ? FGU_OP_FADDD : FGU_OP_FADDS) + 2 * subtract;
            uint64_t x = (is_double ? random_double(g, 20) : (uint32_t)random_single(g, 20)) & ~sign;
            uint64_t y;

            x |= 3ULL << (bit - 1);
            y = x & ~(1ULL << bit) & ~below;
            y |= lower_smaller ? (x & below & noise) : ((x & below) | noise);
            if (!subtract)
                y ^= sign;
            if (!is_double) {
                x = upper_noise(g, (uint32_t)x);
                y = upper_noise(g, (uint32_t)y);
            }
            if (!outcome_clean(opcode, rm, swap ? y : x, swap ? x : y, 0))
                continue;
            stream_load(tid, 2 * pair, x);
            stream_load(tid, 2 * pair + 1, y);
            stream_checked(tid, opcode, 2 * pair + swap, 2 * pair + 1 - swap, rm);
            pair = (pair + 1) % 14;
        }
    }
    stream_flush_stores(tid);
}

// Magnitudes that are equal with the last fraction bit set, or differ in
// that bit alone, with every sign pair and in every mode. Equal magnitudes
// leave the operand order to the compare's carry-in alone.
static void pipes_last_bit(gen *g, int tid, int is_double, int magnitudes)
{
    uint64_t sign = is_double ? 0x8000000000000000ULL : 0x80000000ULL;
    int compare = is_double ? FGU_OP_FCMPD : FGU_OP_FCMPS;

    for (int m = 0; m < magnitudes; m++) {
        uint64_t x = (is_double ? random_double(g, 20) : random_single(g, 20)) & ~sign;
        uint64_t value[4] = { x | 1, (x | 1) | sign, x & ~1ULL, (x & ~1ULL) | sign };

        for (int r = 0; r < 4; r++) {
            if (!is_double)
                value[r] = upper_noise(g, (uint32_t)value[r]);
            stream_load(tid, r, value[r]);
        }
        for (int rm = 0; rm < 4; rm++) {
            for (int subtract = 0; subtract < 2; subtract++) {
                int opcode = (is_double ? FGU_OP_FADDD : FGU_OP_FADDS) + 2 * subtract;

                for (int a = 0; a < 4; a++) {
                    for (int b = 0; b < 4; b++) {
                        if ((a >= 2 && b >= 2) || !outcome_clean(opcode, rm, value[a], value[b], 0))
                            continue;
                        stream_checked(tid, opcode, a, b, rm);
                    }
                }
            }
        }
        for (int a = 0; a < 4; a++)
            for (int b = 0; b < 4; b++)
                stream_checked(tid, compare, a, b, random_below(g, 4));
        stream_flush_stores(tid);
    }
}

// Random fractions at every shift from 0 to 60, added and subtracted
static void pipes_random_alignment(gen *g, int tid, int is_double, int count)
{
    shared_batch batch = { .count = 0, .flags_only = 0 };

    for (int i = 0; i < count; i++) {
        int distance = i % 61;
        int opcode = (is_double ? FGU_OP_FADDD : FGU_OP_FADDS) + 2 * random_below(g, 2);
        uint64_t other;

        shared_begin(g, &batch, is_double);
        if (is_double) {
            other = ((batch.shared & 0x7FF0000000000000ULL) - ((uint64_t)distance << 52)) |
                    (next_random(g) & 0x800FFFFFFFFFFFFFULL);
        } else {
            uint32_t low = ((uint32_t)batch.shared & 0x7F800000u) - ((uint32_t)(distance % 40) << 23);

            other = upper_noise(g, low | ((uint32_t)next_random(g) & 0x807FFFFFu));
        }
        shared_add(tid, &batch, opcode, random_below(g, 4), other, random_below(g, 2));
    }
    shared_flush(tid, &batch);
}

// The same operands shifted to where the lowest set bit leaves a 64-bit
// working width. The implicit bit stays representable, so the lost bit
// alone makes the sum inexact and nx shows whether it was kept as sticky.
static void pipes_sticky(gen *g, int tid, int first_bit, int last_bit)
{
    shared_batch batch = { .count = 0, .flags_only = 1 };

    for (int bit = first_bit; bit <= last_bit; bit++) {
        for (int distance = bit + 12; distance <= bit + 18 && distance <= 52; distance++) {
            for (int swap = 0; swap < 2; swap++) {
                uint64_t small;

                shared_begin(g, &batch, 1);
                small = ((batch.shared & 0x7FF0000000000000ULL) - ((uint64_t)distance << 52)) | (1ULL << bit);
                small |= next_random(g) & 0x8000000000000000ULL;
                shared_add(tid, &batch, FGU_OP_FADDD + 2 * random_below(g, 2), random_below(g, 4), small, swap);
            }
        }
    }
    shared_flush(tid, &batch);
}

// Effective subtraction of neighbours m units in the last place apart, for
// every cancellation depth, with equal exponents and with exponents one apart
static void pipes_cancellation(gen *g, int tid, int is_double, int samples)
{
    shared_batch batch = { .count = 0, .flags_only = 0 };
    int fraction_bits = is_double ? 52 : 23;

    for (int depth = 1; depth <= fraction_bits; depth++) {
        for (int variant = 0; variant < samples; variant++) {
            uint64_t m = (1ULL << (depth - 1)) | (next_random(g) & ((1ULL << (depth - 1)) - 1));
            int subtract = random_below(g, 2);
            int opcode = (is_double ? FGU_OP_FADDD : FGU_OP_FADDS) + 2 * subtract;
            uint64_t y;

            shared_begin(g, &batch, is_double);
            if (is_double) {
                batch.shared |= 0x0008000000000000ULL;
                y = batch.shared - m - (variant & 1 ? 0x0010000000000000ULL : 0);
                if (!subtract)
                    y ^= 0x8000000000000000ULL;
            } else {
                uint32_t x_low = (uint32_t)batch.shared | 0x00400000u;
                uint32_t y_low = x_low - (uint32_t)m - (variant & 1 ? 0x00800000u : 0);

                batch.shared = upper_noise(g, x_low);
                y = upper_noise(g, subtract ? y_low : y_low ^ 0x80000000u);
            }
            shared_add(tid, &batch, opcode, random_below(g, 4), y, random_below(g, 2));
        }
    }
    shared_flush(tid, &batch);
}

static void test_pipes(const char *folder)
{
    gen *g = begin_test("pipes", 0x9E3779B97F4A7C15ULL);

    power_up(g);
    note(g, "every operation, then operand sweeps of the FP adder");
    pipes_float(g, 0, 0);
    pipes_float(g, 1, 1);
    pipes_convert(g, 2);
    pipes_graphics(g, 3);
    pipes_pixel_rounding(g, 3, 28);
    pipes_alignment(g, 2, 0, 0, 22);
    pipes_alignment(g, 3, 1, 0, 25);
    pipes_alignment(g, 2, 1, 26, 51);
    pipes_cancellation(g, 3, 0, 4);
    pipes_cancellation(g, 0, 1, 6);
    pipes_cancellation(g, 2, 1, 6);
    pipes_sticky(g, 3, 0, 12);
    pipes_sticky(g, 2, 13, 26);
    pipes_sticky(g, 1, 27, 40);
    pipes_random_alignment(g, 3, 1, 244);
    pipes_borrow(g, 0, 1);
    pipes_borrow(g, 3, 0);
    pipes_last_bit(g, 1, 1, 2);
    pipes_last_bit(g, 2, 0, 1);
    pipes_random_alignment(g, 0, 0, 120);
    stream_run(g);
    finish(g, folder);
}

// ============================================================================
// Consumers and producers for bypass cases
// ============================================================================

#define REG_ONE      0
#define REG_NEGZERO  1
#define REG_K1       2
#define REG_K2       3

#define DOUBLE_ONE   0x3FF0000000000000ULL
#define DOUBLE_ZERO  0x8000000000000000ULL

enum {
    USE_GA_RS1, USE_GA_RS2, USE_GM_RS1, USE_GM_RS2, USE_FA_RS1, USE_FA_RS2,
    USE_FM_RS1, USE_FM_RS2, USE_ST_RD, USE_PDIST_RD, USE_KINDS
};

// Builds the consumer of register r. Returns the register that holds its
// result, or -1 when the consumer is itself a store.
static int consumer(int use, int tid, int r, int q, int offset, case_item *item)
{
    case_item c = { offset, tid, FGU_OP_FXOR, r, REG_K1, q, 0 };

    switch (use) {
    case USE_GA_RS2:   c.rs1 = REG_K1; c.rs2 = r; break;
    case USE_GM_RS1:   c.opcode = FGU_OP_PDIST; break;
    case USE_GM_RS2:   c.opcode = FGU_OP_PDIST; c.rs1 = REG_K1; c.rs2 = r; break;
    case USE_FA_RS1:   c.opcode = FGU_OP_FADDD; c.rs2 = REG_NEGZERO; break;
    case USE_FA_RS2:   c.opcode = FGU_OP_FADDD; c.rs1 = REG_NEGZERO; c.rs2 = r; break;
    case USE_FM_RS1:   c.opcode = FGU_OP_FMULD; c.rs2 = REG_ONE; break;
    case USE_FM_RS2:   c.opcode = FGU_OP_FMULD; c.rs1 = REG_ONE; c.rs2 = r; break;
    case USE_ST_RD:    c.opcode = FGU_OP_STORE; c.rs1 = 0; c.rs2 = 0; c.rd = r; break;
    case USE_PDIST_RD: c.opcode = FGU_OP_PDIST; c.rs1 = REG_K1; c.rs2 = REG_K2; c.rd = r; break;
    default:           break;
    }
    *item = c;
    if (use == USE_ST_RD)
        return -1;
    return use == USE_PDIST_RD ? r : q;
}

static uint64_t sum_of_differences(uint64_t a, uint64_t b)
{
    uint64_t sum = 0;

    for (int i = 0; i < 8; i++) {
        int x = (int)((a >> (8 * i)) & 255), y = (int)((b >> (8 * i)) & 255);

        sum += (uint64_t)(x > y ? x - y : y - x);
    }
    return sum;
}

// A producer of pipe p writes r from a and b (and reads r for PDIST).
// It returns the loads that make its result equal to the wanted value.
typedef struct {
    int      opcode;
    uint64_t a, b, r_old;
    uint64_t result;
} producer;

static producer make_producer(gen *g, int pipe, int alternate)
{
    producer p;
    fgu_outcome outcome;

    memset(&p, 0, sizeof p);
    for (;;) {
        uint64_t wanted = random_double(g, 40);

        switch (pipe) {
        case FGU_PIPE_GA:
            p.opcode = alternate ? FGU_OP_FOR : FGU_OP_FXOR;
            p.a = next_random(g);
            p.b = alternate ? next_random(g) : p.a ^ wanted;
            break;
        case FGU_PIPE_GM:
            p.opcode = alternate ? FGU_OP_FMUL8X16 : FGU_OP_PDIST;
            p.a = next_random(g);
            p.b = next_random(g);
            p.r_old = wanted - sum_of_differences(p.a, p.b);
            break;
        case FGU_PIPE_FA:
            p.opcode = alternate ? FGU_OP_FSUBD : FGU_OP_FADDD;
            p.a = random_double(g, 20) & ~0x8000000000000000ULL;
            p.b = random_double(g, 20) & ~0x8000000000000000ULL;
            break;
        default:
            p.opcode = alternate ? FGU_OP_FMULS : FGU_OP_FMULD;
            p.a = random_double(g, 20);
            p.b = alternate ? (random_double(g, 20) & 0xFFFFFFFF00000000ULL) | 0x3F812345 : random_double(g, 20);
            break;
        }
        fgu_op_execute((unsigned)p.opcode, 0, p.a, p.b, p.r_old, &outcome);
        p.result = outcome.result;
        if (!outcome.unfinished && is_normal_double(p.result))
            return p;
    }
}

// ============================================================================
// Bypass test
// ============================================================================

typedef struct {
    int pipe, distance, use;
    int second_pipe, gap;
} bypass_case;

static void bypass_constants(gen *g)
{
    for (int t = 0; t < THREADS; t++) {
        load(g, t, REG_ONE, DOUBLE_ONE);
        load(g, t, REG_NEGZERO, DOUBLE_ZERO);
        load(g, t, REG_K1, next_random(g));
        load(g, t, REG_K2, next_random(g));
    }
    drain_loads(g);
}

static uint64_t friendly_value(gen *g)
{
    return (random_double(g, 20) & 0xFFFFFFFF00000000ULL) | (uint32_t)random_single(g, 20);
}

static int second_opcode(int pipe, int same)
{
    switch (pipe) {
    case FGU_PIPE_GA: return same ? FGU_OP_FOR : FGU_OP_FXOR;
    case FGU_PIPE_GM: return FGU_OP_FMUL8X16;
    case FGU_PIPE_FA: return same ? FGU_OP_FSUBD : FGU_OP_FADDD;
    default:          return same ? FGU_OP_FMULS : FGU_OP_FMULD;
    }
}

static void bypass_batch(gen *g, const bypass_case *cases, int count)
{
    int cursor[THREADS], slot[THREADS] = { 0, 0, 0, 0 };
    int opcode[28], opcode2[28];

    // Registers 4..31 hold seven cases per thread: a, b, r, q
    for (int i = 0; i < count; i++) {
        const bypass_case *c = &cases[i];
        int t = i % THREADS, base = 4 + 4 * slot[t]++;
        producer first;

        if (c->gap > 0) {
            opcode2[i] = second_opcode(c->second_pipe, c->second_pipe == c->pipe);
            do {
                first = make_producer(g, c->pipe, 0);
                first.a = friendly_value(g);
                first.b = friendly_value(g);
            } while (!outcome_clean(first.opcode, 3, first.a, first.b, 0) ||
                     !outcome_clean(opcode2[i], 3, first.a, first.b, 0));
        } else {
            first = make_producer(g, c->pipe, 0);
        }
        opcode[i] = first.opcode;
        load(g, t, base, first.a);
        load(g, t, base + 1, first.b);
        load(g, t, base + 2, first.r_old != 0 ? first.r_old : next_random(g));
        load(g, t, base + 3, next_random(g));
    }
    drain_loads(g);
    idle(g, 2);

    for (int t = 0; t < THREADS; t++) {
        cursor[t] = g->row;
        slot[t] = 0;
    }
    for (int i = 0; i < count; i++) {
        const bypass_case *c = &cases[i];
        int t = i % THREADS, base = 4 + 4 * slot[t]++;
        int a = base, b = base + 1, r = base + 2, q = base + 3;
        case_item item[6];
        int n = 0, result, use_offset, latency;

        item[n++] = (case_item){ 0, t, opcode[i], a, b, r, random_below(g, 4) };
        use_offset = c->distance;
        if (c->gap > 0) {
            item[n++] = (case_item){ c->gap, t, opcode2[i], a, b, r, random_below(g, 4) };
            use_offset += c->gap;
        }
        result = consumer(c->use, t, r, q, use_offset, &item[n++]);
        latency = fgu_op_latency((unsigned)item[n - 1].opcode);
        if (result >= 0)
            item[n++] = (case_item){ use_offset + latency, t, FGU_OP_STORE, 0, 0, result, 0 };
        if (result != r)
            item[n++] = (case_item){ use_offset + latency + 1, t, FGU_OP_STORE, 0, 0, r, 0 };
        cursor[t] = place_case(g, cursor[t], item, n) + 1;
    }
    run_plan(g);
    idle(g, 10);
}

// Old value before the load, load data in LW2, then the written SRAM
static void bypass_loads(gen *g)
{
    for (int t = 1; t <= 2; t++) {
        for (int use = USE_GA_RS1; use <= USE_ST_RD; use++) {
            int r = 8 + use, q[3] = { 20, 21, 22 };
            case_item item[3];
            int result[3];
            uint64_t fresh = random_double(g, 30);

            if (use == USE_GA_RS1 && t == 1)
                note(g, "load bypass: old value, LW2, SRAM");
            load(g, t, r, random_double(g, 30));
            for (int i = 0; i < 3; i++)
                load(g, t, q[i], next_random(g));
            drain_loads(g);
            idle(g, 9);
            while (!ready_now(g, pair_of(t)))
                step(g);

            for (int i = 0; i < 3; i++) {
                result[i] = consumer(use, t, r, q[i], 0, &item[i]);
                pick(g, t, item[i].opcode, item[i].rs1, item[i].rs2, item[i].rd, random_below(g, 4));
                if (i == 0)
                    load(g, t, r, fresh);
                step(g);
            }
            idle(g, 4);
            for (int i = 0; i < 3; i++) {
                if (result[i] >= 0) {
                    pick(g, t, FGU_OP_STORE, 0, 0, result[i], 0);
                    step(g);
                }
            }
        }
    }
    idle(g, 10);
}

static void test_bypass(const char *folder)
{
    gen *g = begin_test("bypass", 0xB1A5ED0C0FFEE001ULL);
    bypass_case cases[400];
    int count = 0;

    power_up(g);
    bypass_constants(g);

    // One producer, every distance from its use latency to the SRAM
    for (int pipe = FGU_PIPE_GA; pipe <= FGU_PIPE_FM; pipe++) {
        int latency = pipe == FGU_PIPE_GA ? 1 : pipe == FGU_PIPE_FM ? 4 : 3;

        for (int distance = latency; distance <= 8; distance++)
            for (int use = 0; use < USE_KINDS; use++)
                cases[count++] = (bypass_case){ pipe, distance, use, 0, 0 };
    }

    // Two producers of one register, the younger wins
    for (int i = 0; i < 48; i++) {
        static const int safe_use[5] = { USE_GA_RS1, USE_GA_RS2, USE_GM_RS1, USE_GM_RS2, USE_ST_RD };
        int second = i % 4;
        int latency = second == FGU_PIPE_GA ? 1 : second == FGU_PIPE_FM ? 4 : 3;

        cases[count++] = (bypass_case){ (i / 4) % 4, latency + (i / 16) % 3, safe_use[i % 5], second,
                                        1 + (i / 3) % 4 };
    }

    for (int first = 0; first < count; first += 28) {
        int batch = count - first < 28 ? count - first : 28;

        if (first == 0)
            note(g, "single producers, every distance and operand");
        bypass_batch(g, cases + first, batch);
    }
    bypass_loads(g);
    finish(g, folder);
}

// ============================================================================
// Loads test
// ============================================================================

// A load of the same pair is accepted while op sits at age 6, so it is in
// LW1 when op reaches age 7. Read back through LW2 expiry and the SRAM.
static void load_against_age7(gen *g, int op_tid, int opcode, int load_tid, int r)
{
    idle(g, 9);
    pick(g, op_tid, opcode, 0, 1, 2, 0);
    step(g);
    idle(g, 4);
    load(g, load_tid, r, next_random(g));
    step(g);
    if (g->rows[g->row - 1].ld_valid || !ready_now(g, pair_of(load_tid)))
        fail(g, "age-7 load case out of step");
    step(g);
    for (int i = 0; i < 6; i++) {
        if (i == 0 || i == 1 || i == 5)
            pick(g, load_tid, FGU_OP_STORE, 0, 0, r, 0);
        step(g);
    }
}

static void test_loads(const char *folder)
{
    gen *g = begin_test("loads", 0x10AD5EED10AD5EEDULL);

    power_up(g);
    load_registers(g, 8);

    // One pair written for 15 cycles in a row
    for (int p = 0; p < 2; p++) {
        int writer = 2 * p, waiting = 2 * p + 1;

        note(g, p == 0 ? "pair 0 busy for 15 cycles" : "pair 1 busy for 15 cycles");
        idle(g, 9);
        for (int i = 0; i < 15; i++) {
            pick(g, writer, i & 1 ? FGU_OP_FXOR : FGU_OP_FPADD16, 0, 1, 2 + i % 6, 0);
            if (i == 5) {
                load(g, waiting, 8, next_random(g));
                load(g, waiting, 9, next_random(g));
                load(g, 3 - waiting, 8, next_random(g));
            }
            step(g);
        }
        drain_loads(g);
        for (int r = 8; r <= 9; r++) {
            pick(g, waiting, FGU_OP_STORE, 0, 0, r, 0);
            step(g);
        }
    }

    // Loads every cycle on both pairs, operations on other registers
    note(g, "a load every cycle");
    for (int i = 0; i < 64; i++) {
        int t = i % THREADS;

        load(g, (i * 3) % THREADS, 10 + (i / 4) % 6, next_random(g));
        if (i % 3 != 2)
            pick(g, t, i % 2 ? FGU_OP_FAND : FGU_OP_PDIST, 0, 1, 2 + (i / 4) % 6, 0);
        step(g);
    }
    drain_loads(g);
    for (int i = 0; i < 24; i++) {
        pick(g, i % THREADS, FGU_OP_STORE, 0, 0, 10 + (i / 4) % 6, 0);
        step(g);
    }

    // Stores, compares and traps at age 7 against a load of the same pair
    note(g, "loads against stores, compares and unknown opcodes at age 7");
    load_against_age7(g, 0, FGU_OP_STORE, 1, 16);
    load_against_age7(g, 0, FGU_OP_STORE, 0, 17);
    load_against_age7(g, 2, FGU_OP_FCMPS, 3, 16);
    load_against_age7(g, 3, FGU_OP_FCMPD, 2, 17);
    load_against_age7(g, 1, 0x3F, 0, 18);
    load_against_age7(g, 2, 0x09, 3, 18);
    load_against_age7(g, 1, FGU_OP_STORE, 2, 19);
    load_against_age7(g, 0, FGU_OP_FXOR, 3, 19);

    // A load accepted the cycle after the last writer of its register completes
    note(g, "load right after the writer of its register");
    idle(g, 9);
    for (int t = 0; t < THREADS; t++) {
        pick(g, t, FGU_OP_FMULD, 0, 1, 20, 0);
        step(g);
    }
    idle(g, 4);
    for (int t = 0; t < THREADS; t++) {
        load(g, t, 20, next_random(g));
        step(g);
    }
    idle(g, 2);
    for (int t = 0; t < THREADS; t++) {
        pick(g, t, FGU_OP_STORE, 0, 0, 20, 0);
        step(g);
    }

    // Loads are written while their thread is inside a kill window
    note(g, "loads inside a kill window");
    idle(g, 9);
    pick(g, 1, 0x3E, 0, 0, 0, 0);
    step(g);
    for (int i = 0; i < 9; i++) {
        if (i < 6)
            load(g, 1, 21 + i, next_random(g));
        if (i == 3 || i == 8)
            pick(g, 1, FGU_OP_FXOR, 0, 1, 27, 0);
        step(g);
    }
    for (int i = 0; i < 6; i++) {
        pick(g, 1, FGU_OP_STORE, 0, 0, 21 + i, 0);
        step(g);
    }

    // Killed writers still hold their bank's ready low
    note(g, "killed writers at age 6");
    idle(g, 9);
    pick(g, 2, 0x0E, 0, 0, 0, 0);
    step(g);
    for (int i = 0; i < 9; i++) {
        pick(g, 2, FGU_OP_FADDD, 0, 1, 3, 0);
        if (i == 2)
            load(g, 3, 28, next_random(g));
        step(g);
    }
    drain_loads(g);
    pick(g, 3, FGU_OP_STORE, 0, 0, 28, 0);
    step(g);

    // Mixed traffic with frequent loads
    {
        traffic_options options = { 600, 0, 85, 70, 0, 0x1F, 16 };

        note(g, "random traffic with loads");
        traffic(g, &options);
    }
    finish(g, folder);
}

// ============================================================================
// Traps test
// ============================================================================

#define T_SUB_S1      4
#define T_SUB_S2      5
#define T_SUB_D1      6
#define T_SUB_D2      7
#define T_MIN_S       8
#define T_HALF_S      9
#define T_MIN_S_NEXT  10
#define T_MIN_D       11
#define T_HALF_D      12
#define T_MIN_D_NEXT  13
#define T_TINY_D      14
#define T_SMALL_D     15
#define T_NORMAL_S    16
#define T_NORMAL_D    17
#define T_WORK        18
#define T_RESULT      27

static uint64_t trap_constant(gen *g, int r)
{
    switch (r) {
    case REG_ONE:      return DOUBLE_ONE;
    case REG_NEGZERO:  return DOUBLE_ZERO;
    case T_SUB_S1:     return upper_noise(g, 0x00000001);
    case T_SUB_S2:     return upper_noise(g, 0x807FFFFF);
    case T_SUB_D1:     return 0x0000000000000001ULL;
    case T_SUB_D2:     return 0x800FFFFFFFFFFFFFULL;
    case T_MIN_S:      return upper_noise(g, 0x00800000);
    case T_HALF_S:     return upper_noise(g, 0x3F000000);
    case T_MIN_S_NEXT: return upper_noise(g, 0x00800001);
    case T_MIN_D:      return 0x0010000000000000ULL;
    case T_HALF_D:     return 0x3FE0000000000000ULL;
    case T_MIN_D_NEXT: return 0x0010000000000001ULL;
    case T_TINY_D:     return 0x380FFFFFFFFFFFFFULL;
    case T_SMALL_D:    return 0x36A0000000000000ULL;
    case T_NORMAL_S:   return upper_noise(g, 0x3FC00000);
    case T_NORMAL_D:   return 0x3FF8000000000000ULL;
    default:           return r < T_RESULT ? random_double(g, 30) : next_random(g);
    }
}

typedef struct {
    int opcode, rs1, rs2;
} trap_source;

static const trap_source fp_traps[] = {
    { FGU_OP_FADDS, T_SUB_S1, T_NORMAL_S },   { FGU_OP_FADDS, T_NORMAL_S, T_SUB_S2 },
    { FGU_OP_FSUBS, T_SUB_S2, T_NORMAL_S },   { FGU_OP_FMULS, T_NORMAL_S, T_SUB_S1 },
    { FGU_OP_FCMPS, T_SUB_S1, T_NORMAL_S },   { FGU_OP_FCMPS, T_NORMAL_S, T_SUB_S2 },
    { FGU_OP_FADDD, T_SUB_D1, T_NORMAL_D },   { FGU_OP_FSUBD, T_NORMAL_D, T_SUB_D2 },
    { FGU_OP_FMULD, T_SUB_D2, T_NORMAL_D },   { FGU_OP_FMULD, T_NORMAL_D, T_SUB_D1 },
    { FGU_OP_FCMPD, T_SUB_D1, T_NORMAL_D },   { FGU_OP_FCMPD, T_NORMAL_D, T_SUB_D2 },
    { FGU_OP_FSTOD, 0, T_SUB_S1 },            { FGU_OP_FSTOX, 0, T_SUB_S2 },
    { FGU_OP_FDTOS, 0, T_SUB_D1 },            { FGU_OP_FDTOX, 0, T_SUB_D2 },
    { FGU_OP_FMULS, T_MIN_S, T_HALF_S },      { FGU_OP_FMULD, T_MIN_D, T_HALF_D },
    { FGU_OP_FSUBS, T_MIN_S_NEXT, T_MIN_S },  { FGU_OP_FSUBD, T_MIN_D_NEXT, T_MIN_D },
    { FGU_OP_FDTOS, 0, T_TINY_D },            { FGU_OP_FDTOS, 0, T_SMALL_D },
    { FGU_OP_FMULS, T_HALF_S, T_MIN_S },      { FGU_OP_FSUBD, T_MIN_D, T_MIN_D_NEXT }
};

// Operations placed in a kill window, all killed. They are writers, a store,
// a compare, an operation that would trap and an unknown opcode.
static case_item window_item(int kind, int offset, int tid, int w)
{
    switch (kind % 8) {
    case 0:  return (case_item){ offset, tid, FGU_OP_FXOR, REG_K1, REG_K2, w, 0 };
    case 1:  return (case_item){ offset, tid, FGU_OP_STORE, 0, 0, w, 0 };
    case 2:  return (case_item){ offset, tid, FGU_OP_FCMPD, REG_ONE, REG_K1, 0, 0 };
    case 3:  return (case_item){ offset, tid, FGU_OP_FADDS, T_SUB_S1, T_NORMAL_S, w, 1 };
    case 4:  return (case_item){ offset, tid, 0x2C, 0, 0, 0, 0 };
    case 5:  return (case_item){ offset, tid, FGU_OP_FMULD, REG_ONE, REG_ONE, w, 2 };
    case 6:  return (case_item){ offset, tid, FGU_OP_PDIST, REG_K1, REG_K2, w, 0 };
    default: return (case_item){ offset, tid, FGU_OP_FDTOX, 0, T_NORMAL_D, w, 3 };
    }
}

static int killed_producer(int pipe)
{
    static const int opcode[4] = { FGU_OP_FXOR, FGU_OP_PDIST, FGU_OP_FADDD, FGU_OP_FMULD };

    return opcode[pipe];
}

static void traps_load(gen *g)
{
    for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < REGISTERS; r++)
            load(g, t, r, r == REG_K1 || r == REG_K2 ? next_random(g) : trap_constant(g, r));
    drain_loads(g);
}

static void test_traps(const char *folder)
{
    gen *g = begin_test("traps", 0x7A9F00DDEAD0BEEFULL);
    int cursor[THREADS];
    int turn = 0, count = 0;
    case_item item[16];

    power_up(g);
    traps_load(g);
    for (int t = 0; t < THREADS; t++)
        cursor[t] = g->row;
    note(g, "traps, kill windows and restarts");

    // Every trap source, with a window of killed operations and a restart
    for (int i = 0; i < COUNT_OF(fp_traps); i++, count++) {
        int t = count % THREADS, n = 0, w = T_WORK + count % 9, q = T_RESULT + count % 5;
        int rm = i % 4;

        item[n++] = (case_item){ 0, t, fp_traps[i].opcode, fp_traps[i].rs1, fp_traps[i].rs2, w, rm };
        for (int k = 0; k < 4; k++)
            item[n++] = window_item(i + k, 1 + 2 * k + (i & 1), t, w);
        item[n++] = (case_item){ 10, t, FGU_OP_FADDD, REG_ONE, REG_ONE, q, 0 };
        item[n++] = (case_item){ 14, t, FGU_OP_STORE, 0, 0, q, 0 };
        item[n++] = (case_item){ 15, t, FGU_OP_STORE, 0, 0, w, 0 };
        cursor[t] = place_case(g, cursor[t], item, n) + 16;
    }

    // Restart right after the window at every distance from a killed producer
    for (int pipe = FGU_PIPE_GA; pipe <= FGU_PIPE_FM; pipe++) {
        for (int distance = 1; distance <= KILL_SPAN; distance++, count++, turn++) {
            int t = count % THREADS, n = 0, w = T_WORK + count % 9, q = T_RESULT + count % 5;
            int use = turn % USE_KINDS, result, latency;
            const trap_source *u = &fp_traps[turn % COUNT_OF(fp_traps)];

            item[n++] = (case_item){ 0, t, u->opcode, u->rs1, u->rs2, T_WORK + (count + 4) % 9, 0 };
            item[n++] = (case_item){ 10 - distance, t, killed_producer(pipe), REG_K1, REG_K2, w, 1 };
            result = consumer(use, t, w, q, 10, &item[n++]);
            latency = fgu_op_latency((unsigned)item[n - 1].opcode);
            if (result >= 0)
                item[n++] = (case_item){ 10 + latency, t, FGU_OP_STORE, 0, 0, result, 0 };
            item[n++] = (case_item){ 11 + latency, t, FGU_OP_STORE, 0, 0, w, 0 };
            cursor[t] = place_case(g, cursor[t], item, n) + 12 + latency;
        }
    }

    // Dependent trapping chain with an immediate restart, one trap in each window
    for (int t = 0; t < THREADS; t++, count++) {
        int n = 0, x = T_WORK + t, y = T_WORK + 4 + t, q = T_RESULT + t;

        item[n++] = (case_item){ 0, t, FGU_OP_FMULD, T_MIN_D, T_HALF_D, x, t };
        item[n++] = (case_item){ 4, t, FGU_OP_FADDD, x, REG_ONE, y, 0 };
        item[n++] = (case_item){ 8, t, FGU_OP_FMULD, y, x, y, 0 };
        item[n++] = (case_item){ 10, t, FGU_OP_FADDS, T_SUB_S1, T_NORMAL_S, x, 0 };
        item[n++] = (case_item){ 13, t, FGU_OP_FSUBS, x, T_NORMAL_S, y, 0 };
        item[n++] = (case_item){ 15, t, FGU_OP_FADDS, T_SUB_S2, T_NORMAL_S, y, 0 };
        item[n++] = (case_item){ 19, t, FGU_OP_FMULS, y, T_SUB_S1, x, 0 };
        item[n++] = (case_item){ 20, t, FGU_OP_FADDD, REG_ONE, REG_ONE, q, 0 };
        item[n++] = (case_item){ 24, t, FGU_OP_STORE, 0, 0, q, 0 };
        item[n++] = (case_item){ 25, t, FGU_OP_STORE, 0, 0, x, 0 };
        item[n++] = (case_item){ 26, t, FGU_OP_STORE, 0, 0, y, 0 };
        cursor[t] = place_case(g, cursor[t], item, n) + 27;
    }

    // Every unknown opcode
    for (int code = 0; code < 64; code++) {
        int t = count % THREADS, n = 0, q = T_RESULT + count % 5;

        if (fgu_op_pipe((unsigned)code) != FGU_PIPE_NONE)
            continue;
        count++;
        item[n++] = (case_item){ 0, t, code, code & 31, (code * 7) & 31, code & 31, code & 3 };
        item[n++] = window_item(code, 1 + code % 3, t, T_WORK + code % 9);
        item[n++] = window_item(code + 3, 9, t, T_WORK + code % 9);
        item[n++] = (case_item){ 10, t, FGU_OP_FXOR, REG_K1, REG_K2, q, 0 };
        item[n++] = (case_item){ 11, t, FGU_OP_STORE, 0, 0, q, 0 };
        cursor[t] = place_case(g, cursor[t], item, n) + 12;
    }

    // Integer operands are never subnormal, so no trap and no window
    for (int t = 0; t < THREADS; t++, count++) {
        int n = 0, q = T_RESULT + t;

        item[n++] = (case_item){ 0, t, t & 1 ? FGU_OP_FXTOS : FGU_OP_FXTOD, 0, t & 1 ? T_SUB_S2 : T_SUB_D1, q, t };
        item[n++] = (case_item){ 1, t, FGU_OP_FXOR, REG_K1, REG_K2, T_RESULT + 4, 0 };
        item[n++] = (case_item){ 3, t, FGU_OP_STORE, 0, 0, T_RESULT + 4, 0 };
        item[n++] = (case_item){ 4, t, FGU_OP_STORE, 0, 0, q, 0 };
        cursor[t] = place_case(g, cursor[t], item, n) + 5;
    }

    run_plan(g);
    finish(g, folder);
}

// ============================================================================
// Config test
// ============================================================================

static void test_config(const char *folder)
{
    gen *g = begin_test("config", 0xC0F16C0F16C0F16ULL);
    traffic_options options = { 100, 0, 90, 25, 1, 0x1F, 16 };
    static const unsigned settings[] = { 0x1, 0x0, 0x2, 0x0, 0x4, 0x0, 0x8, 0x0, 0xF, 0x5, 0xA, 0x0,
                                         0x10, 0x13, 0x1C, 0x10, 0x0 };

    power_up(g);
    load_registers(g, 16);
    traffic(g, &options);

    // Each setting is written in mid-traffic and read back
    for (int i = 0; i < COUNT_OF(settings); i++) {
        note(g, "CTRL written in mid-traffic");
        ring_write(g, ADDR_CTRL, settings[i] | (i & 1 ? 0xFFFFFFC0u : 0));
        options.rows = 60;
        traffic(g, &options);
        ring_read(g, ADDR_CTRL);
        options.rows = 50;
        traffic(g, &options);
    }
    finish(g, folder);
}

// ============================================================================
// Ring test
// ============================================================================

// First snapshot load row at or after the given row
static int snapshot_row_from(gen *g, int row)
{
    int first = g->core_release_row + SNAPSHOT_PERIOD - 1;

    if (row <= first)
        return first;
    return first + SNAPSHOT_PERIOD * ((row - first + SNAPSHOT_PERIOD - 1) / SNAPSHOT_PERIOD);
}

// Events stop well before a snapshot load and start again a few rows after
// it, before the ring side copies it. The counters are then read between
// that copy and the next, and must return the count as of the load. A copy
// of the live count would hold the later events too.
static void snapshot_read(gen *g, int counters)
{
    traffic_options burst = { 6, 0, 100, 0, 0, 0x11, 16 };
    int snapshot, changed = 0;
    double load_ns;

    drain_loads(g);
    snapshot = snapshot_row_from(g, g->row + 12);
    idle(g, snapshot + SNAPSHOT_GAP + 1 - g->row);
    traffic(g, &burst);
    idle(g, 2);
    for (int k = 0; k < counters; k++)
        changed |= g->count_low[k] != g->rows[snapshot].count_low[k];
    if (!changed)
        fail(g, "no counter moves after the snapshot at row %d", snapshot);

    // The copy lands 20 to 30 ns after the load edge and the next load is
    // 75 ns after it, so the reads are sampled from 45 ns to 85 ns.
    load_ns = (snapshot + 1 + ROW_ORIGIN) * CLK_NS;
    while (next_falling(row_drive_ns(g->row)) + RING_NS / 2 < load_ns + 45.0)
        step(g);
    note(g, "counters read between two snapshot copies");
    for (int k = 0; k < counters; k++) {
        ring_read(g, 4 + 2 * k);
        g->ring[g->ring_count - 1].snapshot_row = snapshot;
    }
    if (g->ring[g->ring_count - 1].sample_ns > load_ns + 85.0)
        fail(g, "snapshot read sampled too late");
    ring_settle(g);
}

static void counter_phase(gen *g, unsigned selects, traffic_options *options, int read_in_traffic)
{
    ring_write(g, ADDR_CNTEN, 0);
    ring_write(g, ADDR_CTRL, CTRL_CLEAR);
    ring_settle(g);
    ring_write(g, ADDR_CTRL, 0);
    ring_write(g, ADDR_EVSEL, selects);
    ring_settle(g);
    ring_write(g, ADDR_CNTEN, 0xF);
    ring_settle(g);

    options->rows = 150;
    traffic(g, options);
    if (read_in_traffic) {
        ring_read(g, 4);
        ring_read(g, 5);
    }
    traffic(g, options);
    drain_loads(g);
    idle(g, 12);
    ring_write(g, ADDR_CNTEN, 0);
    idle(g, COUNTER_SETTLE);
    for (int k = 0; k < 4; k++) {
        ring_read(g, 4 + 2 * k);
        ring_read(g, 5 + 2 * k);
        idle(g, 12);
    }

    // A short second count, so each counter is read at two values
    ring_write(g, ADDR_CNTEN, 0xF);
    ring_settle(g);
    options->rows = 23 + random_below(g, 20);
    traffic(g, options);
    drain_loads(g);
    idle(g, 12);
    ring_write(g, ADDR_CNTEN, 0);
    idle(g, COUNTER_SETTLE);
    for (int k = 0; k < 4; k++) {
        ring_read(g, 4 + 2 * k);
        idle(g, 10);
    }
}

static void test_ring(const char *folder)
{
    gen *g = begin_test("ring", 0x5171A9F1E1D0F00DULL);
    traffic_options options = { 100, 0, 80, 50, 1, 0x1F, 16 };

    power_up(g);
    load_registers(g, 16);

    // Every address written with ones, then with a pattern, and read back
    note(g, "every ring address");
    for (int addr = 0; addr < 16; addr++) {
        ring_write(g, addr, 0xFFFFFFFFu);
        ring_read(g, addr);
        ring_settle(g);
        ring_write(g, addr, 0x5A5AA5A5u ^ (uint32_t)(addr * 0x01010101u));
        ring_read(g, addr);
        ring_settle(g);
    }
    ring_write(g, ADDR_CTRL, 0);
    ring_settle(g);

    // Packets for other nodes and responses pass through unchanged
    note(g, "forwarded packets");
    for (int node = 0; node < 16; node++) {
        ring_send(g, ring_packet(0, node & 1, node, node, (uint32_t)next_random(g)));
        idle(g, 3);
        ring_send(g, ring_packet(1, node & 1, node, 15 - node, (uint32_t)next_random(g)));
        idle(g, 9);
    }

    // Back-to-back packets in consecutive ring cycles
    note(g, "back-to-back packets");
    for (int i = 0; i < 12; i++) {
        int addr = i % 4;

        if (i % 3 == 0)
            ring_send(g, ring_packet(0, 0, RING_NODE, addr, (uint32_t)next_random(g)));
        else if (i % 3 == 1)
            ring_send(g, ring_packet(0, 1, (RING_NODE + 1 + i) & 15, addr, (uint32_t)next_random(g)));
        else
            ring_send(g, ring_packet(1, 0, RING_NODE, addr, (uint32_t)next_random(g)));
    }
    ring_settle(g);

    // Counters with every event code, sixteen codes over four phases
    traffic(g, &options);
    for (int phase = 0; phase < 4; phase++) {
        unsigned selects = 0;

        for (int k = 0; k < 4; k++)
            selects |= (unsigned)((4 * phase + (k + phase) % 4) & 15) << (4 * k);
        note(g, "counter phase");
        counter_phase(g, selects, &options, phase == 1);
    }

    // A counter held at zero while clear is set
    note(g, "counters held by clear");
    ring_write(g, ADDR_EVSEL, 0x2291);
    ring_settle(g);
    ring_write(g, ADDR_CTRL, CTRL_CLEAR);
    ring_write(g, ADDR_CNTEN, 0xF);
    options.rows = 250;
    traffic(g, &options);
    ring_read(g, 4);
    ring_read(g, 6);
    options.rows = 60;
    traffic(g, &options);
    ring_write(g, ADDR_CTRL, 0);
    options.rows = 200;
    traffic(g, &options);
    drain_loads(g);
    idle(g, 12);
    ring_write(g, ADDR_CNTEN, 0);
    idle(g, COUNTER_SETTLE);
    for (int k = 0; k < 4; k++) {
        ring_read(g, 4 + 2 * k);
        idle(g, 10);
    }

    // Exact counts as of one snapshot load
    note(g, "counters against one snapshot");
    ring_write(g, ADDR_CTRL, CTRL_CLEAR);
    ring_write(g, ADDR_EVSEL, 0x3842);
    ring_settle(g);
    ring_write(g, ADDR_CTRL, 0);
    ring_settle(g);
    ring_write(g, ADDR_CNTEN, 0xF);
    ring_settle(g);
    options.rows = 150;
    traffic(g, &options);
    snapshot_read(g, 4);
    ring_write(g, ADDR_CNTEN, 0);
    ring_settle(g);
    finish(g, folder);
}

// ============================================================================
// Resets test
// ============================================================================

static void random_pick(gen *g)
{
    pick(g, random_below(g, THREADS), random_below(g, 64), random_below(g, 32), random_below(g, 32),
         random_below(g, 32), random_below(g, 4));
}

// Picks and loads presented in reset and in the row that ends at E1 are
// ignored. The first ones accepted are presented in the row that ends at E2.
static void core_reset(gen *g, int low_rows, const traffic_options *options)
{
    instruction first;
    int tid;

    note(g, "core reset");
    g->rst_n = 0;
    ring_read(g, ADDR_CTRL);
    for (int i = 0; i < low_rows; i++) {
        random_pick(g);
        step(g);
    }
    g->rst_n = 1;
    if (g->queue_count == 0)
        load(g, 3, 15, next_random(g));
    random_pick(g);
    step(g);
    random_pick(g);
    step(g);
    for (tid = 0; tid < THREADS; tid++)
        if (traffic_candidate(g, tid, options, &first))
            break;
    if (tid == THREADS)
        fail(g, "no operation for the first cycle after reset");
    pick(g, tid, first.opcode, first.rs1, first.rs2, first.rd, first.rm);
    step(g);
    if (!g->rows[g->row - 1].ld_valid || g->rows[g->row - 1].cmpl_valid)
        fail(g, "first cycle after reset out of step");
}

static void ring_reset(gen *g, int rows, const traffic_options *options, uint64_t probe, uint64_t first)
{
    traffic_options during = *options;

    note(g, "ring reset");
    ring_reset_begin(g, rows);
    ring_send_kind(g, RING_PROBE, probe);
    ring_send_kind(g, RING_FIRST, first);
    during.rows = rows;
    traffic(g, &during);
    ring_reset_end(g);
}

static void read_counters(gen *g, int count)
{
    for (int k = 0; k < count; k++) {
        ring_read(g, 4 + 2 * k);
        ring_read(g, 5 + 2 * k);
        idle(g, 10);
    }
}

static void test_resets(const char *folder)
{
    gen *g = begin_test("resets", 0x2E5E7A11C0DE0042ULL);
    traffic_options options = { 150, 0, 90, 35, 1, 0x1F, 16 };

    // First ring access at power-up, and one presented a cycle too early
    ring_send_kind(g, RING_PROBE, ring_packet(0, 1, RING_NODE, ADDR_EVSEL, 0xFFFF));
    ring_send_kind(g, RING_FIRST, ring_packet(0, 1, RING_NODE, ADDR_EVSEL, 0x0092));
    power_up(g);
    load_registers(g, 16);
    ring_read(g, ADDR_EVSEL);
    ring_write(g, ADDR_CTRL, 0x2);
    ring_write(g, ADDR_CNTEN, 0x3);
    ring_settle(g);
    traffic(g, &options);

    // Core reset alone in mid-traffic, three lengths
    core_reset(g, 1, &options);
    traffic(g, &options);
    core_reset(g, 3, &options);
    traffic(g, &options);
    core_reset(g, 9, &options);
    options.rows = 200;
    traffic(g, &options);
    snapshot_read(g, 2);
    ring_read(g, ADDR_CTRL);
    drain_loads(g);
    idle(g, 12);
    ring_write(g, ADDR_CNTEN, 0);
    idle(g, COUNTER_SETTLE);
    read_counters(g, 2);

    // Ring reset alone in mid-traffic. The configuration returns to zero and
    // the counters keep their values.
    ring_write(g, ADDR_CTRL, 0x12);
    ring_write(g, ADDR_EVSEL, 0x4422);
    ring_settle(g);
    ring_write(g, ADDR_CNTEN, 0xF);
    ring_settle(g);
    options.rows = 150;
    traffic(g, &options);
    ring_reset(g, 30, &options, ring_packet(0, 1, RING_NODE, ADDR_CTRL, 0xF),
               ring_packet(0, 0, RING_NODE, ADDR_CTRL, 0));
    traffic(g, &options);
    ring_read(g, ADDR_EVSEL);
    ring_read(g, ADDR_CNTEN);
    options.rows = 250;
    traffic(g, &options);
    read_counters(g, 4);

    ring_write(g, ADDR_CTRL, 0x8);
    ring_settle(g);
    traffic(g, &options);
    ring_reset(g, 12, &options, ring_packet(0, 0, RING_NODE, ADDR_CTRL, 0),
               ring_packet(0, 1, RING_NODE, ADDR_CTRL, 0x1));
    options.rows = 100;
    traffic(g, &options);
    ring_read(g, ADDR_CTRL);
    traffic(g, &options);
    ring_write(g, ADDR_CTRL, 0);
    ring_settle(g);
    traffic(g, &options);
    finish(g, folder);
}

// ============================================================================
// Workload test
// ============================================================================

static void test_workload(const char *folder)
{
    gen *g = begin_test("workload", 0x0F6E5D4C3B2A1908ULL);
    traffic_options options = { 4200, 1, 100, 30, 0, 0x1F, 16 };
    int start;

    power_up(g);

    // Every counter passes 4096, which carries into bit 12
    ring_write(g, ADDR_EVSEL, 0x1312);
    ring_settle(g);
    ring_write(g, ADDR_CNTEN, 0xF);
    ring_settle(g);
    load_registers(g, 16);

    note(g, "sustained four-thread workload");
    start = g->row;
    traffic(g, &options);
    idle(g, 12);
    for (int row = start + 8; row < start + options.rows + 8; row++)
        g->rows[row].measure = 1;

    ring_write(g, ADDR_CNTEN, 0);
    idle(g, COUNTER_SETTLE);
    for (int k = 0; k < 4; k++) {
        ring_read(g, 4 + 2 * k);
        ring_read(g, 5 + 2 * k);
        idle(g, 10);
    }
    finish(g, folder);
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv)
{
    const char *folder = argc > 1 ? argv[1] : "../tests/cases";
    const char *only = argc > 2 ? argv[2] : NULL;
    static const struct {
        const char *name;
        void (*run)(const char *);
    } tests[] = {
        { "pipes", test_pipes },   { "bypass", test_bypass }, { "loads", test_loads },
        { "traps", test_traps },   { "config", test_config }, { "ring", test_ring },
        { "resets", test_resets }, { "workload", test_workload }
    };

    for (int i = 0; i < COUNT_OF(tests); i++)
        if (only == NULL || strcmp(only, tests[i].name) == 0)
            tests[i].run(folder);
    return 0;
}
