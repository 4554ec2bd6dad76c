// ============================================================================
// fgu_ops.h   Reference model of the FGU operations
// ============================================================================

#ifndef FGU_OPS_H
#define FGU_OPS_H

#include <stdint.h>

// ============================================================================
// Codes
// ============================================================================

enum {
    FGU_OP_FPADD16    = 0x01,
    FGU_OP_FPADD32    = 0x02,
    FGU_OP_FPSUB16    = 0x03,
    FGU_OP_FPSUB32    = 0x04,
    FGU_OP_FAND       = 0x05,
    FGU_OP_FOR        = 0x06,
    FGU_OP_FXOR       = 0x07,
    FGU_OP_FANDNOT    = 0x08,
    FGU_OP_STORE      = 0x0F,
    FGU_OP_FALIGNDATA = 0x10,   // 0x10 to 0x17, byte offset in bits 2:0
    FGU_OP_FMUL8X16   = 0x20,
    FGU_OP_PDIST      = 0x21,
    FGU_OP_FMULS      = 0x28,
    FGU_OP_FMULD      = 0x29,
    FGU_OP_FADDS      = 0x30,
    FGU_OP_FADDD      = 0x31,
    FGU_OP_FSUBS      = 0x32,
    FGU_OP_FSUBD      = 0x33,
    FGU_OP_FCMPS      = 0x34,
    FGU_OP_FCMPD      = 0x35,
    FGU_OP_FSTOD      = 0x36,
    FGU_OP_FDTOS      = 0x37,
    FGU_OP_FXTOS      = 0x38,
    FGU_OP_FXTOD      = 0x39,
    FGU_OP_FSTOX      = 0x3A,
    FGU_OP_FDTOX      = 0x3B
};

enum {
    FGU_PIPE_GA   = 0,
    FGU_PIPE_GM   = 1,
    FGU_PIPE_FA   = 2,
    FGU_PIPE_FM   = 3,
    FGU_PIPE_ST   = 4,
    FGU_PIPE_NONE = -1
};

enum {
    FGU_RM_NEAREST = 0,
    FGU_RM_ZERO    = 1,
    FGU_RM_UP      = 2,
    FGU_RM_DOWN    = 3
};

enum {
    FGU_FLAG_NX = 0x01,
    FGU_FLAG_DZ = 0x02,
    FGU_FLAG_UF = 0x04,
    FGU_FLAG_OF = 0x08,
    FGU_FLAG_NV = 0x10
};

enum {
    FGU_FCC_EQUAL     = 0,
    FGU_FCC_LESS      = 1,
    FGU_FCC_GREATER   = 2,
    FGU_FCC_UNORDERED = 3
};

// ============================================================================
// Operations
// ============================================================================

typedef struct {
    uint64_t result;        // register value written, 0 when nothing is written
    unsigned flags;         // {nv, of, uf, dz, nx} in bits 4:0
    unsigned fcc;           // 0 unless a compare completed normally
    int      unfinished;    // trapped, nothing written, flags 0
    int      writes_rd;     // opcode writes a register and did not trap
} fgu_outcome;

int         fgu_op_pipe(unsigned opcode);
int         fgu_op_writes_register(unsigned opcode);
int         fgu_op_latency(unsigned opcode);
const char *fgu_op_name(unsigned opcode);    // "UNKNOWN" for an unknown code
void        fgu_op_execute(unsigned opcode, unsigned rm, uint64_t rs1, uint64_t rs2, uint64_t rd,
                           fgu_outcome *out);

#endif
