diff -ru a/model/Makefile b/model/Makefile
--- a/model/Makefile
+++ b/model/Makefile
@@ -8,7 +8,7 @@
 
 GEN_BUILD := ../build/bench
 CASES     := ../tests/cases
-TESTS     := pipes bypass loads traps config ring resets workload
+TESTS     := pipes bypass loads traps config ring resets workload events
 
 .PHONY: all
 
diff -ru a/model/fgu_gen.c b/model/fgu_gen.c
--- a/model/fgu_gen.c
+++ b/model/fgu_gen.c
@@ -15,13 +15,14 @@
 // Sizes and timing
 // ============================================================================
 
-#define MAX_ROWS        12000
+#define MAX_ROWS        32000
 #define MAX_RING        1200
 #define MAX_LOADS       256
 #define THREADS         4
 #define REGISTERS       32
 #define DEPTH           9
 #define KILL_SPAN       9
+#define KILL_OPEN_AGE   7
 #define LOAD_BOUND      16
 #define BANK_RUN_LIMIT  15
 #define POWER_UP_ROWS   40
@@ -64,6 +65,23 @@
 
 #define CTRL_CLEAR 0x20
 
+// Event codes and their counting delay after acceptance
+enum {
+    EVENT_ACCEPTED    = 2,
+    EVENT_GA          = 4,
+    EVENT_STORE       = 8,
+    EVENT_PIPE_RESULT = 13,
+    EVENT_LOAD_RETURN = 14
+};
+
+#define ACCEPT_DELAY    3
+#define SOURCE_DELAY    4
+#define DELAY_SLOTS     8
+#define VIEW_MARGIN     3
+
+// An open event counts as 0 or 1
+#define EVENT_MAYBE     2
+
 // ============================================================================
 // Model state
 // ============================================================================
@@ -79,6 +97,7 @@
     uint64_t st_data;
     unsigned mask;
     uint64_t count_low[4], count_high[4];
+    unsigned counted, counted_maybe;
     const char *note;
 } row_record;
 
@@ -92,6 +111,7 @@
     int      sample_first, sample_last;
     double   sample_ns;
     int      snapshot_row;
+    int      record, relate, difference;
 } ring_entry;
 
 typedef struct {
@@ -99,6 +119,7 @@
     int      tid, opcode, rd, pipe;
     int      writes_bank, writes;
     int      killed, unfinished;
+    int      disabled, traps, trap_open, issue_row, kill_last;
     unsigned flags, fcc;
     uint64_t result;
     int      store;
@@ -110,7 +131,7 @@
     uint64_t data;
 } lsu_load;
 
-#define MAX_CHANGES 128
+#define MAX_CHANGES 512
 
 // Every change of one ring register as seen from clk. The value is certain
 // before from and after to, and either value may be seen in between.
@@ -122,6 +143,7 @@
 
 typedef struct {
     int used, tid, opcode, rs1, rs2, rd, rm;
+    int load_used, load_tid, load_rd;
 } planned;
 
 typedef struct {
@@ -157,6 +179,7 @@
     int      load_pending[THREADS][REGISTERS];
     int      kill_until[THREADS];
     int      bank_run[2];
+    int      lw2_tid, lw2_rd;
     int      last_issue_row;
 
     // ring side and its clk-side copies
@@ -167,6 +190,7 @@
     int         ring_last_sample;
     int         core_release_row, ring_release_row;
     uint64_t    count_low[4], count_high[4];
+    int         delayed[DELAY_SLOTS][16];
 } gen;
 
 static void fail(gen *g, const char *format, ...)
@@ -297,7 +321,7 @@
 
 static void counters_step(gen *g, int row, const int *event, int reset)
 {
-    int margin = 3;
+    int margin = VIEW_MARGIN;
 
     for (int k = 0; k < 4; k++) {
         uint64_t low = UINT64_MAX, high = 0;
@@ -339,9 +363,10 @@
                 continue;
             for (int c = 0; c < clears; c++) {
                 for (int e = 0; e < enables; e++) {
-                    uint64_t step = enable_choice[e] && event[select];
-                    uint64_t value_low = clear_choice[c] ? 0 : g->count_low[k] + step;
-                    uint64_t value_high = clear_choice[c] ? 0 : g->count_high[k] + step;
+                    uint64_t step_low = enable_choice[e] && event[select] == 1;
+                    uint64_t step_high = enable_choice[e] && event[select] != 0;
+                    uint64_t value_low = clear_choice[c] ? 0 : g->count_low[k] + step_low;
+                    uint64_t value_high = clear_choice[c] ? 0 : g->count_high[k] + step_high;
 
                     if (value_low < low)
                         low = value_low;
@@ -375,6 +400,8 @@
     g->bank_run[0] = g->bank_run[1] = 0;
 }
 
+static int operand_known(gen *g, int tid, int reg, int row);
+
 static inflight build_operation(gen *g, int row)
 {
     inflight op;
@@ -393,6 +420,16 @@
     op.pipe = fgu_op_pipe((unsigned)op.opcode);
     op.writes_bank = fgu_op_writes_register((unsigned)op.opcode);
     op.killed = g->kill_until[t] >= row;
+    op.issue_row = row;
+    op.kill_last = MAX_ROWS;
+
+    // The window clears the write valids of the killed operations in flight
+    // at the end of its opening row. Later ones never set theirs.
+    if (op.killed) {
+        int open_row = g->kill_until[t] - KILL_SPAN + KILL_OPEN_AGE;
+
+        op.kill_last = row <= open_row ? open_row : row;
+    }
 
     // Reads by a live operation obey the latency rules and see written registers
     for (int s = 0; s < 3; s++) {
@@ -408,9 +445,24 @@
     disabled = pipe_disabled(g, op.pipe, row);
     if (disabled < 0 && !op.killed)
         fail(g, "%s issued while its pipe disable is changing", fgu_op_name((unsigned)op.opcode));
+    op.disabled = disabled;
 
     fgu_op_execute((unsigned)op.opcode, (unsigned)g->pick_rm, g->arch[t][g->pick_rs1],
                    g->arch[t][g->pick_rs2], g->arch[t][g->pick_rd], &outcome);
+    op.traps = !op.killed && disabled == 0 && outcome.unfinished;
+
+    // A killed FA or FM operation still traps at its age, from the values it
+    // reads. They are the model's own only where each read operand comes
+    // from a live result, the SRAM or LW2.
+    if (op.killed && disabled == 0 && (op.pipe == FGU_PIPE_FA || op.pipe == FGU_PIPE_FM)) {
+        int known = 1;
+
+        for (int s = 0; s < 3; s++)
+            if (reads & (1u << s))
+                known &= operand_known(g, t, source[s], row);
+        op.trap_open = !known;
+        op.traps = known && outcome.unfinished;
+    }
     if (disabled > 0) {
         memset(&outcome, 0, sizeof outcome);
         outcome.unfinished = 1;
@@ -448,6 +500,125 @@
     return op;
 }
 
+// ============================================================================
+// Operand sources
+// ============================================================================
+
+static int has_pipe_source(int pipe, int distance)
+{
+    switch (pipe) {
+    case FGU_PIPE_GA: return distance >= 1 && distance <= 6;
+    case FGU_PIPE_GM:
+    case FGU_PIPE_FA: return distance >= 3 && distance <= 6;
+    case FGU_PIPE_FM: return distance >= 4 && distance <= 6;
+    default:          return 0;
+    }
+}
+
+// Write valid of a producer in the tags during one row. A trap clears it at
+// the trap's age, before a kill window may. Whether a killed FA or FM
+// operation traps is open where the model does not know what it reads.
+static int tag_valid(const inflight *p, int row)
+{
+    int age = row - p->issue_row;
+    int trap_age = p->pipe == FGU_PIPE_FA ? 6 : 7;
+
+    if (!p->valid || !p->writes_bank || p->disabled > 0 || row > p->kill_last)
+        return 0;
+    if (p->traps && age >= trap_age)
+        return 0;
+    if (p->trap_open && age >= trap_age)
+        return EVENT_MAYBE;
+    if (p->disabled < 0)
+        return EVENT_MAYBE;
+    return 1;
+}
+
+// The next producer, from a distance on, of the thread and register whose
+// write valid is set or open in the consumer's D stage: its distance, or 0
+static int next_producer(gen *g, int tid, int reg, int row, int from, int *valid)
+{
+    for (int distance = from; distance <= 6; distance++) {
+        const inflight *p = &g->age[distance];
+
+        if (!p->valid || p->tid != tid || p->rd != reg)
+            continue;
+        *valid = tag_valid(p, row + 1);
+        if (*valid != 0)
+            return distance;
+    }
+    return 0;
+}
+
+// Whether an operand issued in this row comes from a pipe result or a hold
+// register (section 4.2). The youngest producer with a valid write wins, and
+// one that matches inside its own use latency gives the operand no source.
+// Past a producer whose valid is open, both outcomes stay possible.
+static int pipe_source(gen *g, int tid, int reg, int row)
+{
+    unsigned outcomes = 0;
+    int valid = 0;
+
+    for (int distance = next_producer(g, tid, reg, row, 1, &valid); distance != 0;
+         distance = next_producer(g, tid, reg, row, distance + 1, &valid)) {
+        outcomes |= has_pipe_source(g->age[distance].pipe, distance) ? 2u : 1u;
+        if (valid == 1)
+            break;
+    }
+    if (valid != 1)
+        outcomes |= 1u;
+    return outcomes == 3u ? EVENT_MAYBE : (int)(outcomes >> 1);
+}
+
+// Whether the value that an operand issued in this row reads is the model's
+// architectural value: a load accepted in the row (LW2), the youngest
+// producer with a valid write when it is live, untrapped and past its use
+// latency, or the SRAM when no producer matches
+static int operand_known(gen *g, int tid, int reg, int row)
+{
+    int valid = 0, distance;
+    const inflight *p;
+
+    if (!g->arch_known[tid][reg] || g->load_pending[tid][reg])
+        return 0;
+    if (g->load_row[tid][reg] == row)
+        return 1;
+    distance = next_producer(g, tid, reg, row, 1, &valid);
+    if (distance == 0)
+        return 1;
+    p = &g->age[distance];
+    return valid == 1 && !p->killed && !p->traps && p->disabled == 0 && has_pipe_source(p->pipe, distance);
+}
+
+static void source_events(gen *g, int row, int load_tid, int load_rd, int *pipe_event, int *load_event)
+{
+    unsigned reads = operand_reads((unsigned)g->pick_opcode);
+    int source[3] = { g->pick_rs1, g->pick_rs2, g->pick_rd };
+
+    *pipe_event = 0;
+    *load_event = 0;
+    for (int s = 0; s < 3; s++) {
+        int from_pipe;
+
+        if (!(reads & (1u << s)))
+            continue;
+        if (g->pick_tid == load_tid && source[s] == load_rd) {
+            *load_event = 1;
+            continue;
+        }
+        from_pipe = pipe_source(g, g->pick_tid, source[s], row);
+        if (from_pipe == 1 || *pipe_event == 1)
+            *pipe_event = 1;
+        else if (from_pipe == EVENT_MAYBE)
+            *pipe_event = EVENT_MAYBE;
+    }
+}
+
+static void delay_event(gen *g, int row, int code, int value)
+{
+    g->delayed[row % DELAY_SLOTS][code] = value;
+}
+
 static void step(gen *g)
 {
     int n = g->row;
@@ -493,6 +664,7 @@
 
     if (reset) {
         flush_pipeline(g);
+        memset(g->delayed, 0, sizeof g->delayed);
         counters_step(g, n, event, 1);
         g->core_release_row = n + 1;
     } else {
@@ -542,13 +714,18 @@
             event[12] = 1;
         }
 
-        // Issue
+        // Issue and its events in flight
         if (g->pick_valid) {
+            int pipe_event, load_event;
+
+            source_events(g, n, accepted_load ? r->ld_tid : -1, r->ld_rd, &pipe_event, &load_event);
             issued = build_operation(g, n);
-            event[2] = 1;
+            delay_event(g, n + ACCEPT_DELAY, EVENT_ACCEPTED, 1);
             if (issued.pipe >= FGU_PIPE_GA && issued.pipe <= FGU_PIPE_FM)
-                event[4 + issued.pipe] = 1;
-            event[8] = issued.opcode == FGU_OP_STORE;
+                delay_event(g, n + ACCEPT_DELAY, EVENT_GA + issued.pipe, 1);
+            delay_event(g, n + ACCEPT_DELAY, EVENT_STORE, issued.opcode == FGU_OP_STORE);
+            delay_event(g, n + SOURCE_DELAY, EVENT_PIPE_RESULT, pipe_event);
+            delay_event(g, n + SOURCE_DELAY, EVENT_LOAD_RETURN, load_event);
             g->last_issue_row = n;
         }
         for (int p = 0; p < 2; p++) {
@@ -572,6 +749,21 @@
             g->sram_known[g->lw1_tid][g->lw1_rd] = 1;
         }
 
+        // Events whose counting edge ends this row
+        for (int code = 0; code < 16; code++) {
+            int *slot = &g->delayed[n % DELAY_SLOTS][code];
+
+            if (*slot)
+                event[code] = *slot;
+            *slot = 0;
+        }
+        for (int code = 0; code < 16; code++) {
+            if (event[code] == 1)
+                r->counted |= 1u << code;
+            else if (event[code] == EVENT_MAYBE)
+                r->counted_maybe |= 1u << code;
+        }
+
         event[1] = 1;
         counters_step(g, n, event, 0);
     }
@@ -678,12 +870,24 @@
     p->rm = rm;
 }
 
+// A planned load is presented in its row and must be accepted there
+static void plan_put_load(gen *g, int row, int tid, int rd)
+{
+    planned *p = &g->plan[row];
+
+    if (row <= g->row || p->load_used)
+        fail(g, "plan load row %d taken", row);
+    p->load_used = 1;
+    p->load_tid = tid;
+    p->load_rd = rd;
+}
+
 static int plan_last(gen *g)
 {
     int last = g->row - 1;
 
     for (int row = g->row; row < MAX_ROWS; row++)
-        if (g->plan[row].used)
+        if (g->plan[row].used || g->plan[row].load_used)
             last = row;
     return last;
 }
@@ -693,22 +897,37 @@
     int last = plan_last(g);
 
     while (g->row <= last) {
-        planned *p = &g->plan[g->row];
+        int n = g->row;
+        planned *p = &g->plan[n];
+        planned *next = &g->plan[n + 1];
 
         if (p->used) {
             pick(g, p->tid, p->opcode, p->rs1, p->rs2, p->rd, p->rm);
             p->used = 0;
         }
+        if (next->load_used) {
+            if (g->queue_count > 1 || (g->queue_count == 1 && g->queue[g->queue_head].from > n))
+                fail(g, "planned load behind another");
+            load(g, next->load_tid, next->load_rd, 0x3FF0000000000000ULL | (next_random(g) & 0x000FFFFFFFFFFFFFULL));
+        }
         step(g);
+        if (p->load_used) {
+            if (g->load_row[p->load_tid][p->load_rd] != n)
+                fail(g, "planned load to t%d r%d not accepted", p->load_tid, p->load_rd);
+            p->load_used = 0;
+        }
     }
 }
 
 // A case is a list of operations at fixed offsets. It is placed at the
-// first base row, not before the cursor, where all its rows are free.
+// first base row, not before the cursor, where all its rows are free. An
+// item with the opcode PLAN_LOAD is a load of rd presented in its row.
 typedef struct {
     int offset, tid, opcode, rs1, rs2, rd, rm;
 } case_item;
 
+#define PLAN_LOAD (-1)
+
 static int place_case(gen *g, int cursor, const case_item *items, int count)
 {
     int base = cursor < g->row ? g->row : cursor;
@@ -716,15 +935,26 @@
     for (;;) {
         int fits = 1;
 
-        for (int i = 0; i < count && fits; i++)
-            fits = plan_free(g, base + items[i].offset);
+        for (int i = 0; i < count && fits; i++) {
+            int row = base + items[i].offset;
+
+            if (items[i].opcode == PLAN_LOAD)
+                fits = row > g->row && row < MAX_ROWS - 64 && !g->plan[row].load_used;
+            else
+                fits = plan_free(g, row);
+        }
         if (fits)
             break;
-        base++;
+        if (++base >= MAX_ROWS)
+            fail(g, "no free rows for a case from row %d", cursor);
+    }
+    for (int i = 0; i < count; i++) {
+        if (items[i].opcode == PLAN_LOAD)
+            plan_put_load(g, base + items[i].offset, items[i].tid, items[i].rd);
+        else
+            plan_put(g, base + items[i].offset, items[i].tid, items[i].opcode, items[i].rs1, items[i].rs2,
+                     items[i].rd, items[i].rm);
     }
-    for (int i = 0; i < count; i++)
-        plan_put(g, base + items[i].offset, items[i].tid, items[i].opcode, items[i].rs1, items[i].rs2,
-                 items[i].rd, items[i].rm);
     return base;
 }
 
@@ -847,10 +1077,12 @@
         if (e->row < g->core_release_row + COUNTER_SETTLE || e->row < g->ring_release_row + COUNTER_SETTLE)
             fail(g, "counter read too soon after a reset");
         e->expect &= ~0xFFFFFFFFULL;
-        if (addr & 1)
+        if (addr & 1) {
             e->counter_high = k;
-        else
+        } else {
             e->counter = k;
+            e->record = k + 1;
+        }
     } else {
         e->expect = (e->expect & ~0xFFFFFFFFULL) | ring_read_value(g, addr);
     }
@@ -965,7 +1197,9 @@
 // outputs and a mask of fields left open (bit 0 cmpl_valid up to bit 9
 // lsu_st_data, in port order). A ring row (2) lists a packet before the cycle
 // row that follows it: kind, packet, expected response valid and packet, and
-// the highest data value accepted. Row 3 ends the file.
+// the highest data value accepted, then for a counter read its counter plus
+// one, the counter plus one whose last read it must differ from, and that
+// difference. Row 3 ends the file.
 static void write_vectors(gen *g, const char *folder)
 {
     char path[512];
@@ -988,8 +1222,9 @@
 
             if (e->kind == RING_RESET_MARK)
                 continue;
-            fprintf(file, "%x_%x_%011llx_%x_%011llx_%08x_%029x\n", ROW_RING, e->kind,
-                    (unsigned long long)e->packet, e->expect_valid, (unsigned long long)e->expect, e->data_high, 0);
+            fprintf(file, "%x_%x_%011llx_%x_%011llx_%08x_%x_%x_%04x_%023x\n", ROW_RING, e->kind,
+                    (unsigned long long)e->packet, e->expect_valid, (unsigned long long)e->expect, e->data_high,
+                    e->record, e->relate, (unsigned)e->difference & 0xFFFF, 0);
         }
         if (r->note != NULL)
             fprintf(file, "// row %d: %s\n", n, r->note);
@@ -1191,6 +1426,8 @@
     for (int s = 0; s < 3; s++) {
         if (!(reads & (1u << s)))
             continue;
+        if (tid == g->lw2_tid && source[s] == g->lw2_rd)
+            continue;
         if (g->load_pending[tid][source[s]] || !g->arch_known[tid][source[s]])
             return 0;
         if (row < g->ready_row[tid][source[s]])
@@ -1265,6 +1502,7 @@
     int      traps;         // subnormal operands and unknown opcodes allowed
     unsigned pipes;         // bit per pipe, bit 4 for stores
     int      registers;
+    int      lw2_percent;   // reads of a load in the row it is accepted
 } traffic_options;
 
 static const int ga_opcodes[] = { 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x10, 0x13, 0x15, 0x17 };
@@ -1305,6 +1543,25 @@
     return chosen;
 }
 
+// The head load, when it is accepted in this row
+static const lsu_load *load_this_row(gen *g)
+{
+    const lsu_load *head = &g->queue[g->queue_head];
+
+    if (g->queue_count == 0 || head->from > g->row || !ready_now(g, pair_of(head->tid)))
+        return NULL;
+    return head;
+}
+
+static uint64_t value_seen(gen *g, int tid, int reg)
+{
+    const lsu_load *head = load_this_row(g);
+
+    if (head != NULL && head->tid == tid && head->rd == reg)
+        return head->data;
+    return g->arch[tid][reg];
+}
+
 static int traffic_candidate(gen *g, int tid, const traffic_options *options, instruction *in)
 {
     static const int weight[5] = { 25, 15, 25, 20, 15 };
@@ -1336,6 +1593,18 @@
     rd = in->opcode == FGU_OP_STORE || in->opcode == FGU_OP_PDIST
              ? random_source(g, tid, in->opcode, options->registers)
              : random_below(g, options->registers);
+
+    // Some reads take the load accepted in this row
+    if (tid == g->lw2_tid) {
+        unsigned reads = operand_reads((unsigned)in->opcode);
+
+        if ((reads & READS_RS1) && random_below(g, 2))
+            rs1 = g->lw2_rd;
+        if ((reads & READS_RS2) && random_below(g, 2))
+            rs2 = g->lw2_rd;
+        if (reads == READS_RD || ((reads & READS_RD) && random_below(g, 2)))
+            rd = g->lw2_rd;
+    }
     if (rs1 < 0 || rs2 < 0 || rd < 0)
         return 0;
     in->rs1 = rs1;
@@ -1347,8 +1616,8 @@
         return 1;
     if (pipe_disabled(g, fgu_op_pipe((unsigned)in->opcode), g->row) > 0)
         return options->traps;
-    fgu_op_execute((unsigned)in->opcode, (unsigned)in->rm, g->arch[tid][rs1], g->arch[tid][rs2], g->arch[tid][rd],
-                   &outcome);
+    fgu_op_execute((unsigned)in->opcode, (unsigned)in->rm, value_seen(g, tid, rs1), value_seen(g, tid, rs2),
+                   value_seen(g, tid, rd), &outcome);
     return !outcome.unfinished || options->traps;
 }
 
@@ -1372,15 +1641,23 @@
 
         if (random_below(g, 100) < options->load_percent)
             traffic_load(g, options);
+        if (options->lw2_percent && load_this_row(g) != NULL && random_below(g, 100) < options->lw2_percent) {
+            g->lw2_tid = load_this_row(g)->tid;
+            g->lw2_rd = load_this_row(g)->rd;
+        }
         for (int attempt = 0; issue && attempt < 24; attempt++) {
             int tid = options->sustained ? g->row % THREADS : random_below(g, THREADS);
             instruction in;
 
+            if (g->lw2_tid >= 0 && attempt < 8)
+                tid = g->lw2_tid;
             if (traffic_candidate(g, tid, options, &in)) {
                 pick(g, tid, in.opcode, in.rs1, in.rs2, in.rd, in.rm);
                 break;
             }
         }
+        g->lw2_tid = -1;
+        g->lw2_rd = -1;
         if (options->sustained && !g->pick_valid)
             fail(g, "sustained traffic found no operation");
         step(g);
@@ -1423,6 +1700,8 @@
         }
     }
     g->ring_last_sample = -100;
+    g->lw2_tid = -1;
+    g->lw2_rd = -1;
     g->core_release_row = MAX_ROWS;
 
     // Both resets are held from the first row
@@ -2327,7 +2606,7 @@
 
     // Mixed traffic with frequent loads
     {
-        traffic_options options = { 600, 0, 85, 70, 0, 0x1F, 16 };
+        traffic_options options = { 600, 0, 85, 70, 0, 0x1F, 16, 0 };
 
         note(g, "random traffic with loads");
         traffic(g, &options);
@@ -2529,7 +2808,7 @@
 static void test_config(const char *folder)
 {
     gen *g = begin_test("config", 0xC0F16C0F16C0F16ULL);
-    traffic_options options = { 100, 0, 90, 25, 1, 0x1F, 16 };
+    traffic_options options = { 100, 0, 90, 25, 1, 0x1F, 16, 0 };
     static const unsigned settings[] = { 0x1, 0x0, 0x2, 0x0, 0x4, 0x0, 0x8, 0x0, 0xF, 0x5, 0xA, 0x0,
                                          0x10, 0x13, 0x1C, 0x10, 0x0 };
 
@@ -2570,7 +2849,7 @@
 // of the live count would hold the later events too.
 static void snapshot_read(gen *g, int counters)
 {
-    traffic_options burst = { 6, 0, 100, 0, 0, 0x11, 16 };
+    traffic_options burst = { 6, 0, 100, 0, 0, 0x11, 16, 0 };
     int snapshot, changed = 0;
     double load_ns;
 
@@ -2645,7 +2924,7 @@
 static void test_ring(const char *folder)
 {
     gen *g = begin_test("ring", 0x5171A9F1E1D0F00DULL);
-    traffic_options options = { 100, 0, 80, 50, 1, 0x1F, 16 };
+    traffic_options options = { 100, 0, 80, 50, 1, 0x1F, 16, 40 };
 
     power_up(g);
     load_registers(g, 16);
@@ -2805,7 +3084,7 @@
 static void test_resets(const char *folder)
 {
     gen *g = begin_test("resets", 0x2E5E7A11C0DE0042ULL);
-    traffic_options options = { 150, 0, 90, 35, 1, 0x1F, 16 };
+    traffic_options options = { 150, 0, 90, 35, 1, 0x1F, 16, 0 };
 
     // First ring access at power-up, and one presented a cycle too early
     ring_send_kind(g, RING_PROBE, ring_packet(0, 1, RING_NODE, ADDR_EVSEL, 0xFFFF));
@@ -2874,7 +3153,7 @@
 static void test_workload(const char *folder)
 {
     gen *g = begin_test("workload", 0x0F6E5D4C3B2A1908ULL);
-    traffic_options options = { 4200, 1, 100, 30, 0, 0x1F, 16 };
+    traffic_options options = { 4200, 1, 100, 30, 0, 0x1F, 16, 0 };
     int start;
 
     power_up(g);
@@ -2904,6 +3183,478 @@
 }
 
 // ============================================================================
+// Events test
+// ============================================================================
+
+#define E_W0  18
+#define E_W1  19
+#define E_W2  20
+#define E_W3  21
+#define E_W4  22
+#define E_Q0  27
+#define E_Q1  28
+#define E_Q2  29
+#define E_Q3  30
+#define E_Q4  31
+
+#define CTRL_DISABLE_GM 0x2
+
+// Counters 0 and 2 count one source code and counters 1 and 3 the other,
+// swapped from case to case, so every counter sees both codes.
+static const unsigned event_selects[2] = { 0xEDED, 0xDEDE };
+
+static void events_select(gen *g, unsigned selects)
+{
+    if (g->evsel == selects)
+        return;
+    ring_write(g, ADDR_CNTEN, 0);
+    ring_write(g, ADDR_EVSEL, selects);
+    ring_settle(g);
+    ring_write(g, ADDR_CNTEN, 0xF);
+    ring_settle(g);
+}
+
+// Checks the model's count of a case against what the case was built to
+// give, then reads every counter once its events have stopped
+static void events_read(gen *g, const char *text, const uint64_t *before, int pipe_count, int load_count)
+{
+    idle(g, 12);
+    for (int k = 0; k < 4; k++) {
+        unsigned code = (g->evsel >> (4 * k)) & 15;
+        uint64_t counted = g->count_low[k] - before[k];
+        int wanted = code == EVENT_PIPE_RESULT ? pipe_count : load_count;
+
+        if (g->count_low[k] != g->count_high[k] || counted != (uint64_t)wanted)
+            fail(g, "%s: counter %d (code %u) counts %llu to %llu, the case gives %d", text, k, code,
+                 (unsigned long long)(g->count_low[k] - before[k]),
+                 (unsigned long long)(g->count_high[k] - before[k]), wanted);
+    }
+    idle(g, COUNTER_SETTLE);
+    for (int k = 0; k < 4; k++)
+        ring_read(g, 4 + 2 * k);
+    ring_settle(g);
+}
+
+// Placement of the directed cases: threads turn by `turn` and the working
+// registers 18 to 31 by `shift` among themselves; the constants 0 to 17
+// stay. A case starts `delay` rows after the last one ends. The counts of a
+// case do not depend on its placement. At every placement each case selects
+// its codes and reads the counters, so a wrong count in one case cannot be
+// hidden by an opposite one in another.
+typedef struct {
+    int turn, shift, delay;
+} events_placement;
+
+static const events_placement events_placements[] = {
+    { 0, 0, 1 }, { 1, 5, 2 }, { 2, 0, 3 }, { 3, 9, 4 }
+};
+static const char *const events_placement_notes[] = {
+    "directed cases, first placement", "directed cases, threads turned by 1, registers by 5, 2 rows apart",
+    "directed cases, threads turned by 2, 3 rows apart", "directed cases, threads turned by 3, registers by 9, 4 rows apart"
+};
+
+static const char *const events_clear_notes[] = {
+    "operations across the fall of the counter clear, first placement",
+    "operations across the fall of the counter clear, codes on counters turned by 1",
+    "operations across the fall of the counter clear, codes on counters turned by 2",
+    "operations across the fall of the counter clear, codes on counters turned by 3"
+};
+
+static events_placement events_place = { 0, 0, 1 };
+
+static int events_register(int r)
+{
+    return r < E_W0 ? r : E_W0 + (r - E_W0 + events_place.shift) % (REGISTERS - E_W0);
+}
+
+static void events_case(gen *g, int index, const char *text, const case_item *items, int count, int pipe_count,
+                        int load_count)
+{
+    case_item placed[16];
+    uint64_t before[4];
+
+    if (count > COUNT_OF(placed))
+        fail(g, "%s: %d items, more than a case holds", text, count);
+    for (int i = 0; i < count; i++) {
+        placed[i] = items[i];
+        placed[i].tid = (items[i].tid + events_place.turn) % THREADS;
+        placed[i].rs1 = events_register(items[i].rs1);
+        placed[i].rs2 = events_register(items[i].rs2);
+        placed[i].rd = events_register(items[i].rd);
+    }
+    events_select(g, event_selects[index & 1]);
+    for (int k = 0; k < 4; k++)
+        before[k] = g->count_low[k];
+    note(g, text);
+    place_case(g, g->row + events_place.delay, placed, count);
+    run_plan(g);
+    events_read(g, text, before, pipe_count, load_count);
+}
+
+// One producer of each pipe, read at every distance from its use latency
+// to the SRAM through rs1, rs2, both, rd of STORE and PDIST, and a unary rs2
+static void events_distances(gen *g, int *index)
+{
+    static const case_item ga[] = {
+        { 0, 0, FGU_OP_FOR, REG_ONE, REG_ONE, E_W0, 0 },   { 1, 0, FGU_OP_FXOR, E_W0, REG_K1, E_Q0, 0 },
+        { 2, 0, FGU_OP_FXOR, REG_K1, E_W0, E_Q1, 0 },      { 3, 0, FGU_OP_STORE, 0, 0, E_W0, 0 },
+        { 4, 0, FGU_OP_FSTOD, REG_K2, E_W0, E_Q2, 0 },     { 5, 0, FGU_OP_PDIST, E_W0, REG_K1, E_Q3, 0 },
+        { 6, 0, FGU_OP_FMULD, E_W0, REG_ONE, E_Q4, 0 },    { 7, 0, FGU_OP_FADDD, REG_ONE, E_W0, E_Q0, 0 },
+        { 8, 0, FGU_OP_FAND, E_W0, E_W0, E_Q1, 0 }
+    };
+    static const case_item gm[] = {
+        { 0, 1, FGU_OP_FMUL8X16, REG_K1, REG_K2, E_W0, 0 }, { 1, 1, FGU_OP_FXOR, REG_K1, REG_K2, E_Q0, 0 },
+        { 2, 1, FGU_OP_FAND, REG_K1, REG_ONE, E_Q1, 0 },    { 3, 1, FGU_OP_FXOR, E_W0, REG_K1, E_Q2, 0 },
+        { 4, 1, FGU_OP_STORE, 0, 0, E_W0, 0 },              { 5, 1, FGU_OP_FAND, REG_K2, E_W0, E_Q3, 0 },
+        { 6, 1, FGU_OP_PDIST, E_W0, REG_K1, E_Q4, 0 },      { 7, 1, FGU_OP_FOR, E_W0, E_W0, E_Q0, 0 },
+        { 8, 1, FGU_OP_STORE, 0, 0, E_W0, 0 }
+    };
+    static const case_item fa[] = {
+        { 0, 2, FGU_OP_FADDD, REG_ONE, REG_ONE, E_W0, 0 }, { 1, 2, FGU_OP_FXOR, REG_K1, REG_K2, E_Q4, 0 },
+        { 2, 2, FGU_OP_FOR, REG_K2, REG_K1, E_Q4, 0 },     { 3, 2, FGU_OP_FCMPD, E_W0, REG_ONE, 0, 0 },
+        { 4, 2, FGU_OP_FMULD, REG_ONE, E_W0, E_Q0, 0 },    { 5, 2, FGU_OP_FSUBD, E_W0, REG_ONE, E_Q1, 0 },
+        { 6, 2, FGU_OP_FDTOX, 0, E_W0, E_Q2, 0 },          { 7, 2, FGU_OP_STORE, 0, 0, E_W0, 0 },
+        { 8, 2, FGU_OP_FXOR, E_W0, REG_K1, E_Q3, 0 }
+    };
+    static const case_item fm[] = {
+        { 0, 3, FGU_OP_FMULD, REG_ONE, REG_ONE, E_W0, 0 }, { 1, 3, FGU_OP_FXOR, REG_K1, REG_K2, E_Q4, 0 },
+        { 2, 3, FGU_OP_FAND, REG_K1, REG_K2, E_Q4, 0 },    { 3, 3, FGU_OP_FOR, REG_K1, REG_K2, E_Q4, 0 },
+        { 4, 3, FGU_OP_FSTOX, REG_K1, E_W0, E_Q0, 0 },     { 5, 3, FGU_OP_PDIST, REG_K1, E_W0, E_Q1, 0 },
+        { 6, 3, FGU_OP_FADDD, E_W0, E_W0, E_Q2, 0 },       { 7, 3, FGU_OP_STORE, 0, 0, E_W0, 0 },
+        { 8, 3, FGU_OP_FOR, E_W0, REG_K1, E_Q3, 0 }
+    };
+
+    events_case(g, (*index)++, "GA producer, distances 1 to 8", ga, COUNT_OF(ga), 6, 0);
+    events_case(g, (*index)++, "GM producer, distances 3 to 8", gm, COUNT_OF(gm), 4, 0);
+    events_case(g, (*index)++, "FA producer, distances 3 to 8", fa, COUNT_OF(fa), 4, 0);
+    events_case(g, (*index)++, "FM producer, distances 4 to 8", fm, COUNT_OF(fm), 3, 0);
+}
+
+static void events_operands(gen *g, int *index)
+{
+    // Three operands of PDIST from FM, FA and GA, counted once
+    static const case_item pdist[] = {
+        { 0, 0, FGU_OP_FMULD, REG_ONE, REG_ONE, E_W0, 0 }, { 1, 0, FGU_OP_FADDD, REG_ONE, REG_ONE, E_W1, 0 },
+        { 2, 0, FGU_OP_FXOR, REG_K1, REG_K2, E_W2, 0 },    { 4, 0, FGU_OP_PDIST, E_W0, E_W1, E_W2, 0 },
+        { 12, 0, FGU_OP_STORE, 0, 0, E_W2, 0 }
+    };
+
+    // LW2 with a pipe result, LW2 alone, and LW2 in two operands
+    static const case_item both[] = {
+        { 0, 1, FGU_OP_FMULD, REG_ONE, REG_ONE, E_W0, 0 }, { 4, 1, PLAN_LOAD, 0, 0, E_W1, 0 },
+        { 4, 1, FGU_OP_FADDD, E_W0, E_W1, E_Q0, 0 },       { 5, 1, PLAN_LOAD, 0, 0, E_W2, 0 },
+        { 5, 1, FGU_OP_STORE, 0, 0, E_W2, 0 },             { 7, 1, PLAN_LOAD, 0, 0, E_W3, 0 },
+        { 7, 1, FGU_OP_FAND, E_W3, E_W3, E_Q1, 0 },        { 8, 1, PLAN_LOAD, 0, 0, E_W4, 0 },
+        { 8, 1, FGU_OP_PDIST, E_W4, REG_K1, E_Q2, 0 }
+    };
+
+    // Fields that the opcode does not read, and opcodes that write nothing
+    static const case_item unread[] = {
+        { 0, 2, FGU_OP_FOR, REG_ONE, REG_ONE, E_W0, 0 },       { 1, 2, PLAN_LOAD, 0, 0, E_W1, 0 },
+        { 1, 2, FGU_OP_FDTOX, E_W1, REG_ONE, E_Q1, 0 },        { 2, 2, PLAN_LOAD, 0, 0, E_W2, 0 },
+        { 2, 2, FGU_OP_FCMPD, REG_ONE, REG_NEGZERO, E_W2, 0 }, { 3, 2, FGU_OP_FSTOD, E_W0, REG_ONE, E_Q0, 0 },
+        { 4, 2, FGU_OP_STORE, E_W0, E_W0, REG_K1, 0 },         { 5, 2, FGU_OP_FCMPD, REG_ONE, REG_ONE, E_W0, 0 },
+        { 6, 2, FGU_OP_FCMPD, REG_ONE, REG_NEGZERO, E_W3, 0 }, { 7, 2, FGU_OP_FOR, REG_ONE, REG_ONE, E_W0, 0 },
+        { 8, 2, FGU_OP_STORE, 0, 0, E_W3, 0 },                 { 9, 2, FGU_OP_STORE, 0, 0, E_W4, 0 },
+        { 10, 2, FGU_OP_FXOR, E_W4, REG_K1, E_Q3, 0 },         { 11, 2, FGU_OP_FMUL8X16, REG_K1, REG_K2, E_W0, 0 }
+    };
+
+    events_case(g, (*index)++, "PDIST with three bypassed operands", pdist, COUNT_OF(pdist), 1, 0);
+    events_case(g, (*index)++, "operands from LW2 and from a pipe result", both, COUNT_OF(both), 1, 4);
+    events_case(g, (*index)++, "unread fields that match producers", unread, COUNT_OF(unread), 0, 0);
+}
+
+static void events_kills(gen *g, int *index)
+{
+    // An unknown opcode reads nothing, whatever its fields match
+    static const case_item unknown_reader[] = {
+        { 0, 3, FGU_OP_FOR, REG_ONE, REG_ONE, E_W0, 0 }, { 1, 3, PLAN_LOAD, 0, 0, E_W1, 0 },
+        { 1, 3, 0x3F, E_W0, E_W1, E_W0, 0 }
+    };
+
+    // An unknown opcode is never chosen, so its killed readers take the
+    // older producer
+    static const case_item unknown_writer[] = {
+        { 0, 0, FGU_OP_FOR, REG_ONE, REG_ONE, E_W0, 0 }, { 1, 0, 0x09, REG_K1, REG_K2, E_W0, 0 },
+        { 2, 0, FGU_OP_FXOR, E_W0, REG_K1, E_Q0, 0 },    { 3, 0, FGU_OP_STORE, 0, 0, E_W0, 0 },
+        { 12, 0, FGU_OP_FXOR, E_W0, REG_K1, E_Q1, 0 }
+    };
+
+    // Killed producers are chosen up to the row in which the window opens
+    // (row 7), killed readers count, and the restart reads live results
+    static const case_item window[] = {
+        { 0, 1, FGU_OP_FADDS, T_SUB_S1, T_NORMAL_S, E_W0, 0 }, { 1, 1, FGU_OP_FOR, REG_ONE, REG_ONE, E_W1, 0 },
+        { 2, 1, FGU_OP_FXOR, E_W1, REG_K1, E_Q0, 0 },          { 5, 1, FGU_OP_FOR, REG_ONE, REG_ONE, E_W2, 0 },
+        { 6, 1, FGU_OP_FXOR, E_W2, REG_K1, E_W3, 0 },          { 7, 1, FGU_OP_FXOR, E_W3, REG_K2, E_Q1, 0 },
+        { 8, 1, FGU_OP_STORE, 0, 0, E_W2, 0 },                 { 9, 1, FGU_OP_STORE, 0, 0, E_W3, 0 },
+        { 10, 1, FGU_OP_FOR, REG_ONE, REG_ONE, E_Q2, 0 },      { 11, 1, FGU_OP_FXOR, E_Q2, REG_K1, E_Q3, 0 },
+        { 14, 1, FGU_OP_STORE, 0, 0, E_Q3, 0 }
+    };
+
+    // A trapping FA producer is chosen at distances 3 and 4, an FM one at 4 and 5
+    static const case_item fa_trap[] = {
+        { 0, 2, FGU_OP_FADDD, T_SUB_D1, T_NORMAL_D, E_W0, 0 }, { 1, 2, FGU_OP_FXOR, REG_K1, REG_K2, E_Q0, 0 },
+        { 3, 2, FGU_OP_FXOR, E_W0, REG_K1, E_Q1, 0 },          { 4, 2, FGU_OP_STORE, 0, 0, E_W0, 0 },
+        { 5, 2, FGU_OP_FAND, REG_K1, E_W0, E_Q2, 0 },          { 6, 2, FGU_OP_STORE, 0, 0, E_W0, 0 },
+        { 10, 2, FGU_OP_FXOR, E_W0, REG_K1, E_Q3, 0 }
+    };
+    static const case_item fm_trap[] = {
+        { 0, 3, FGU_OP_FMULD, T_MIN_D, T_HALF_D, E_W0, 0 }, { 4, 3, FGU_OP_STORE, 0, 0, E_W0, 0 },
+        { 5, 3, FGU_OP_FXOR, E_W0, REG_K1, E_Q0, 0 },       { 6, 3, FGU_OP_FOR, REG_K2, E_W0, E_Q1, 0 },
+        { 7, 3, FGU_OP_STORE, 0, 0, E_W0, 0 }
+    };
+
+    // A trapping producer read inside its use latency gives the operand no
+    // source, so only the reads from its late result count
+    static const case_item fa_early[] = {
+        { 0, 2, FGU_OP_FADDD, T_SUB_D1, T_NORMAL_D, E_W0, 0 }, { 1, 2, FGU_OP_FXOR, E_W0, REG_K1, E_Q0, 0 },
+        { 2, 2, FGU_OP_FAND, REG_K1, E_W0, E_Q1, 0 },          { 3, 2, FGU_OP_FXOR, E_W0, REG_K2, E_Q2, 0 },
+        { 8, 2, FGU_OP_STORE, 0, 0, E_W0, 0 }
+    };
+    static const case_item fm_early[] = {
+        { 0, 3, FGU_OP_FMULD, T_MIN_D, T_HALF_D, E_W0, 0 }, { 1, 3, FGU_OP_FXOR, E_W0, REG_K1, E_Q0, 0 },
+        { 2, 3, FGU_OP_FAND, REG_K2, E_W0, E_Q1, 0 },       { 3, 3, FGU_OP_FXOR, E_W0, E_W0, E_Q3, 0 },
+        { 4, 3, FGU_OP_FOR, E_W0, REG_K1, E_Q2, 0 },        { 8, 3, FGU_OP_STORE, 0, 0, E_W0, 0 }
+    };
+
+    // A killed FA producer that would trap clears its write valid at age 6,
+    // before the window does: read at distance 5 it is not chosen, and the
+    // same producer without a trap is
+    static const case_item killed_trap[] = {
+        { 0, 2, FGU_OP_FADDS, T_SUB_S1, T_NORMAL_S, E_Q0, 0 }, { 1, 2, FGU_OP_FADDD, T_SUB_D1, T_NORMAL_D, E_W0, 0 },
+        { 4, 2, FGU_OP_FXOR, E_W0, REG_K1, E_Q1, 0 },          { 5, 2, FGU_OP_FAND, REG_K1, E_W0, E_Q2, 0 },
+        { 6, 2, FGU_OP_FXOR, E_W0, REG_K2, E_Q3, 0 },          { 12, 2, FGU_OP_STORE, 0, 0, E_W0, 0 }
+    };
+    static const case_item killed_live[] = {
+        { 0, 2, FGU_OP_FADDS, T_SUB_S1, T_NORMAL_S, E_Q0, 0 }, { 1, 2, FGU_OP_FADDD, REG_ONE, REG_ONE, E_W0, 0 },
+        { 4, 2, FGU_OP_FXOR, E_W0, REG_K1, E_Q1, 0 },          { 5, 2, FGU_OP_FAND, REG_K1, E_W0, E_Q2, 0 },
+        { 6, 2, FGU_OP_FXOR, E_W0, REG_K2, E_Q3, 0 },          { 12, 2, FGU_OP_STORE, 0, 0, E_W0, 0 }
+    };
+
+    events_case(g, (*index)++, "unknown opcode with matching fields", unknown_reader, COUNT_OF(unknown_reader), 0, 0);
+    events_case(g, (*index)++, "unknown opcode over an older producer", unknown_writer, COUNT_OF(unknown_writer), 2,
+                0);
+    events_case(g, (*index)++, "killed producers and readers around the window", window, COUNT_OF(window), 4, 0);
+    events_case(g, (*index)++, "trapping FA producer, distances 3 to 6", fa_trap, COUNT_OF(fa_trap), 2, 0);
+    events_case(g, (*index)++, "trapping FM producer, distances 4 to 7", fm_trap, COUNT_OF(fm_trap), 2, 0);
+    events_case(g, (*index)++, "trapping FA producer, distances 1 to 3", fa_early, COUNT_OF(fa_early), 1, 0);
+    events_case(g, (*index)++, "trapping FM producer, distances 1 to 4", fm_early, COUNT_OF(fm_early), 1, 0);
+    events_case(g, (*index)++, "killed FA producer that would trap, distances 3 to 5", killed_trap,
+                COUNT_OF(killed_trap), 2, 0);
+    events_case(g, (*index)++, "killed FA producer without a trap, distances 3 to 5", killed_live,
+                COUNT_OF(killed_live), 3, 0);
+}
+
+// A GM producer of a disabled pipe is never chosen. A GM reader of a
+// disabled pipe still counts.
+static void events_disabled(gen *g, int *index)
+{
+    static const case_item disabled[] = {
+        { 0, 0, FGU_OP_PDIST, REG_K1, REG_K2, E_W0, 0 },    { 1, 2, FGU_OP_FOR, REG_ONE, REG_ONE, E_W1, 0 },
+        { 2, 2, FGU_OP_FMUL8X16, E_W1, REG_K1, E_Q1, 0 },   { 3, 0, FGU_OP_STORE, 0, 0, E_W0, 0 },
+        { 4, 0, FGU_OP_FXOR, E_W0, REG_K1, E_Q0, 0 }
+    };
+
+    ring_write(g, ADDR_CTRL, CTRL_DISABLE_GM);
+    ring_settle(g);
+    events_case(g, (*index)++, "disabled GM producer and reader", disabled, COUNT_OF(disabled), 1, 0);
+    ring_write(g, ADDR_CTRL, 0);
+    ring_settle(g);
+}
+
+// Events in flight when rst_n falls are dropped, including those whose
+// counting edge comes after the reset ends. The first pick and load are
+// presented in the row that ends at E2.
+static void events_core_reset(gen *g, int *index)
+{
+    const char *text = "core reset with events in flight, first pick and load at E2";
+    uint64_t none[4] = { 0, 0, 0, 0 };
+    int t = events_place.turn % THREADS, w0 = events_register(E_W0), w1 = events_register(E_W1);
+    int w2 = events_register(E_W2), q0 = events_register(E_Q0), q1 = events_register(E_Q1);
+    int q2 = events_register(E_Q2), q3 = events_register(E_Q3);
+    int first;
+
+    events_select(g, event_selects[(*index)++ & 1]);
+    note(g, text);
+    pick(g, t, FGU_OP_FOR, REG_ONE, REG_ONE, w0, 0);
+    step(g);
+    load(g, t, w1, DOUBLE_ONE);
+    pick(g, t, FGU_OP_FXOR, REG_K1, REG_K2, q0, 0);
+    step(g);
+    pick(g, t, FGU_OP_FXOR, w0, w1, q1, 0);
+    step(g);
+    if (g->load_row[t][w1] != g->row - 1)
+        fail(g, "load before the core reset not accepted");
+
+    // One row low, then the rows that end at E0 and E1
+    g->rst_n = 0;
+    pick(g, t, FGU_OP_FXOR, w0, q1, q2, 0);
+    step(g);
+    g->rst_n = 1;
+    pick(g, t, FGU_OP_STORE, 0, 0, w0, 0);
+    step(g);
+    load(g, t, w2, DOUBLE_ONE);
+    pick(g, t, FGU_OP_FXOR, q1, w0, q2, 0);
+    step(g);
+
+    first = g->row;
+    pick(g, t, FGU_OP_FXOR, w2, w0, q2, 0);
+    step(g);
+    pick(g, t, FGU_OP_FXOR, q2, REG_K1, q3, 0);
+    step(g);
+    if (first != g->core_release_row || g->load_row[t][w2] != first)
+        fail(g, "first pick and load after the core reset out of step");
+    events_read(g, text, none, 1, 1);
+}
+
+// Difference of two codes over the rows from the clear's fall, the same for
+// every row in which it can fall
+static int event_difference(gen *g, int code, int other, int first_fall, int last_fall, int last_row)
+{
+    int difference = 0;
+
+    for (int fall = first_fall; fall <= last_fall; fall++) {
+        int sum = 0;
+
+        for (int row = fall; row <= last_row; row++) {
+            const row_record *r = &g->rows[row];
+
+            if (((r->counted_maybe >> code) | (r->counted_maybe >> other)) & 1)
+                fail(g, "open event in row %d of a counted difference", row);
+            sum += (int)((r->counted >> code) & 1) - (int)((r->counted >> other) & 1);
+        }
+        if (fall > first_fall && sum != difference)
+            fail(g, "counter difference depends on the clear's fall (%d, %d)", difference, sum);
+        difference = sum;
+    }
+    return difference;
+}
+
+// Threads take rows in turn, so the operation at age 6 is always of the
+// other pair and every row can accept a load. Each operation reads its
+// thread's last result at distance 4 and the load of its row. The row in
+// which the clear falls is not known, but the source codes count one row
+// later than the acceptance codes, so they must lead them by exactly one.
+// At placement p the four codes sit on counters turned by p, so each code is
+// counted on each counter across the clear over the four placements; the
+// threads turn and the registers shift with the placement, and the clear
+// falls p rows later in the stream.
+static void events_counter_clear(gen *g, int p)
+{
+    static const unsigned codes[4] = { EVENT_PIPE_RESULT, EVENT_ACCEPTED, EVENT_LOAD_RETURN, EVENT_GA };
+    int counter[4], first_fall = 0, last_fall = 0, stop = MAX_ROWS, start, count, last;
+    unsigned selects = 0;
+    const config_view *view = &g->view_ctrl;
+    int w0 = events_register(E_W0);
+
+    for (int c = 0; c < 4; c++) {
+        counter[c] = (c + p) % 4;
+        selects |= codes[c] << (4 * counter[c]);
+    }
+    events_select(g, selects);
+    ring_write(g, ADDR_CTRL, CTRL_CLEAR);
+    ring_settle(g);
+    note(g, events_clear_notes[p]);
+
+    start = g->row;
+    load(g, (start + 1 + events_place.turn) % THREADS, events_register(21), DOUBLE_ONE);
+    step(g);
+    for (int i = 1; g->row < stop; i++) {
+        int n = g->row, t = (n + events_place.turn) % THREADS, loaded = events_register(20 + (i % 6));
+
+        pick(g, t, FGU_OP_FXOR, w0, loaded, w0, 0);
+        if (g->row + 1 < stop)
+            load(g, (n + 1 + events_place.turn) % THREADS, events_register(20 + ((i + 1) % 6)),
+                 0x3FF0000000000000ULL | (uint64_t)i);
+        if (i == 12 + p) {
+            ring_write(g, ADDR_CTRL, 0);
+            first_fall = view->from[view->count - 1] - VIEW_MARGIN;
+            last_fall = view->to[view->count - 1] + VIEW_MARGIN + 1;
+            stop = last_fall + 8;
+            if (first_fall < start + 10)
+                fail(g, "clear falls before the stream is full");
+        }
+        step(g);
+        if (g->load_row[t][loaded] != n)
+            fail(g, "stream load to t%d r%d not accepted", t, loaded);
+    }
+    idle(g, 12);
+    last = g->row - 1;
+
+    // Each source count is read after the acceptance count it is held to
+    idle(g, COUNTER_SETTLE);
+    count = g->ring_count;
+    ring_read(g, 4 + 2 * counter[1]);
+    ring_read(g, 4 + 2 * counter[0]);
+    ring_read(g, 4 + 2 * counter[3]);
+    ring_read(g, 4 + 2 * counter[2]);
+    g->ring[count + 1].relate = counter[1] + 1;
+    g->ring[count + 1].difference =
+        event_difference(g, EVENT_PIPE_RESULT, EVENT_ACCEPTED, first_fall, last_fall, last);
+    g->ring[count + 3].relate = counter[3] + 1;
+    g->ring[count + 3].difference = event_difference(g, EVENT_LOAD_RETURN, EVENT_GA, first_fall, last_fall, last);
+    if (g->ring[count + 1].difference != 1 || g->ring[count + 3].difference != 1)
+        fail(g, "source codes lead by %d and %d", g->ring[count + 1].difference, g->ring[count + 3].difference);
+    ring_settle(g);
+}
+
+static void test_events(const char *folder)
+{
+    gen *g = begin_test("events", 0xE7E175C0DE131400ULL);
+    traffic_options options = { 150, 0, 85, 50, 1, 0x1F, 16, 50 };
+    int index = 0;
+    uint64_t before[4];
+
+    power_up(g);
+    traps_load(g);
+    events_select(g, event_selects[0]);
+
+    // The directed cases and the core reset case at four placements of
+    // threads, registers and rows
+    for (int p = 0; p < COUNT_OF(events_placements); p++) {
+        events_place = events_placements[p];
+        note(g, events_placement_notes[p]);
+        events_distances(g, &index);
+        events_operands(g, &index);
+        events_kills(g, &index);
+        events_disabled(g, &index);
+        events_core_reset(g, &index);
+    }
+
+    // The counter clear at the four placements
+    for (int p = 0; p < COUNT_OF(events_placements); p++) {
+        events_place = events_placements[p];
+        events_counter_clear(g, p);
+    }
+    events_place = events_placements[0];
+
+    // Random traffic with traps and reads of LW2, read in mid-traffic too.
+    // The clear first returns the counts of the last case to exact values.
+    events_select(g, event_selects[0]);
+    ring_write(g, ADDR_CTRL, CTRL_CLEAR);
+    ring_settle(g);
+    ring_write(g, ADDR_CTRL, 0);
+    ring_settle(g);
+    note(g, "random traffic with traps and loads read from LW2");
+    for (int k = 0; k < 4; k++)
+        before[k] = g->count_low[k];
+    traffic(g, &options);
+    for (int k = 0; k < 4; k++)
+        ring_read(g, 4 + 2 * k);
+    traffic(g, &options);
+    drain_loads(g);
+    idle(g, COUNTER_SETTLE);
+    for (int k = 0; k < 4; k++) {
+        ring_read(g, 4 + 2 * k);
+        ring_read(g, 5 + 2 * k);
+        idle(g, 10);
+    }
+    if (g->count_low[0] == before[0] || g->count_low[1] == before[1])
+        fail(g, "random traffic gives no source events");
+    finish(g, folder);
+}
+
+// ============================================================================
 // Main
 // ============================================================================
 
@@ -2917,7 +3668,7 @@
     } tests[] = {
         { "pipes", test_pipes },   { "bypass", test_bypass }, { "loads", test_loads },
         { "traps", test_traps },   { "config", test_config }, { "ring", test_ring },
-        { "resets", test_resets }, { "workload", test_workload }
+        { "resets", test_resets }, { "workload", test_workload }, { "events", test_events }
     };
 
     for (int i = 0; i < COUNT_OF(tests); i++)
