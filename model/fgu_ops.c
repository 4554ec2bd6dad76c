// ============================================================================
// fgu_ops.c   Bit-exact reference of every FGU operation
// ============================================================================

#include <fenv.h>
#include <float.h>
#include <math.h>
#include <stddef.h>
#include <string.h>

#include "fgu_ops.h"

// Binary32 operations must round once in binary32, never through a wider
// format, so a host that evaluates float in excess precision is refused.
#if FLT_EVAL_METHOD != 0
#error "binary32 arithmetic needs FLT_EVAL_METHOD 0"
#endif

// ============================================================================
// Formats
// ============================================================================

typedef struct {
    uint64_t mask;
    uint64_t sign;
    uint64_t exponent;
    uint64_t fraction;
    uint64_t quiet;
    uint64_t default_nan;
} fp_format;

static const fp_format binary32 = {
    .mask        = 0x00000000FFFFFFFF,
    .sign        = 0x0000000080000000,
    .exponent    = 0x000000007F800000,
    .fraction    = 0x00000000007FFFFF,
    .quiet       = 0x0000000000400000,
    .default_nan = 0x000000007FC00000
};

static const fp_format binary64 = {
    .mask        = 0xFFFFFFFFFFFFFFFF,
    .sign        = 0x8000000000000000,
    .exponent    = 0x7FF0000000000000,
    .fraction    = 0x000FFFFFFFFFFFFF,
    .quiet       = 0x0008000000000000,
    .default_nan = 0x7FF8000000000000
};

static uint64_t magnitude(const fp_format *format, uint64_t x)
{
    return x & format->mask & ~format->sign;
}

static int is_zero(const fp_format *format, uint64_t x)
{
    return magnitude(format, x) == 0;
}

static int is_subnormal(const fp_format *format, uint64_t x)
{
    return (x & format->exponent) == 0 && (x & format->fraction) != 0;
}

static int is_nan(const fp_format *format, uint64_t x)
{
    return (x & format->exponent) == format->exponent && (x & format->fraction) != 0;
}

static int is_signaling(const fp_format *format, uint64_t x)
{
    return is_nan(format, x) && (x & format->quiet) == 0;
}

static int below_normal(const fp_format *format, uint64_t x)
{
    return magnitude(format, x) <= format->fraction;
}

// ============================================================================
// Opcode table
// ============================================================================

typedef struct {
    const char      *name;
    int              pipe;
    const fp_format *operand;
    const fp_format *result;
} opcode_info;

static const opcode_info opcode_table[64] = {
    [0x01] = { "FPADD16",    FGU_PIPE_GA, NULL,      NULL      },
    [0x02] = { "FPADD32",    FGU_PIPE_GA, NULL,      NULL      },
    [0x03] = { "FPSUB16",    FGU_PIPE_GA, NULL,      NULL      },
    [0x04] = { "FPSUB32",    FGU_PIPE_GA, NULL,      NULL      },
    [0x05] = { "FAND",       FGU_PIPE_GA, NULL,      NULL      },
    [0x06] = { "FOR",        FGU_PIPE_GA, NULL,      NULL      },
    [0x07] = { "FXOR",       FGU_PIPE_GA, NULL,      NULL      },
    [0x08] = { "FANDNOT",    FGU_PIPE_GA, NULL,      NULL      },
    [0x0F] = { "STORE",      FGU_PIPE_ST, NULL,      NULL      },
    [0x10] = { "FALIGNDATA", FGU_PIPE_GA, NULL,      NULL      },
    [0x11] = { "FALIGNDATA", FGU_PIPE_GA, NULL,      NULL      },
    [0x12] = { "FALIGNDATA", FGU_PIPE_GA, NULL,      NULL      },
    [0x13] = { "FALIGNDATA", FGU_PIPE_GA, NULL,      NULL      },
    [0x14] = { "FALIGNDATA", FGU_PIPE_GA, NULL,      NULL      },
    [0x15] = { "FALIGNDATA", FGU_PIPE_GA, NULL,      NULL      },
    [0x16] = { "FALIGNDATA", FGU_PIPE_GA, NULL,      NULL      },
    [0x17] = { "FALIGNDATA", FGU_PIPE_GA, NULL,      NULL      },
    [0x20] = { "FMUL8X16",   FGU_PIPE_GM, NULL,      NULL      },
    [0x21] = { "PDIST",      FGU_PIPE_GM, NULL,      NULL      },
    [0x28] = { "FMULS",      FGU_PIPE_FM, &binary32, &binary32 },
    [0x29] = { "FMULD",      FGU_PIPE_FM, &binary64, &binary64 },
    [0x30] = { "FADDS",      FGU_PIPE_FA, &binary32, &binary32 },
    [0x31] = { "FADDD",      FGU_PIPE_FA, &binary64, &binary64 },
    [0x32] = { "FSUBS",      FGU_PIPE_FA, &binary32, &binary32 },
    [0x33] = { "FSUBD",      FGU_PIPE_FA, &binary64, &binary64 },
    [0x34] = { "FCMPS",      FGU_PIPE_FA, &binary32, NULL      },
    [0x35] = { "FCMPD",      FGU_PIPE_FA, &binary64, NULL      },
    [0x36] = { "FSTOD",      FGU_PIPE_FA, &binary32, &binary64 },
    [0x37] = { "FDTOS",      FGU_PIPE_FA, &binary64, &binary32 },
    [0x38] = { "FXTOS",      FGU_PIPE_FA, NULL,      &binary32 },
    [0x39] = { "FXTOD",      FGU_PIPE_FA, NULL,      &binary64 },
    [0x3A] = { "FSTOX",      FGU_PIPE_FA, &binary32, NULL      },
    [0x3B] = { "FDTOX",      FGU_PIPE_FA, &binary64, NULL      }
};

static const opcode_info *lookup(unsigned opcode)
{
    if (opcode >= 64 || opcode_table[opcode].name == NULL)
        return NULL;
    return &opcode_table[opcode];
}

static int is_compare(unsigned opcode)
{
    return opcode == FGU_OP_FCMPS || opcode == FGU_OP_FCMPD;
}

// ============================================================================
// Host arithmetic
// ============================================================================

static const int host_rounding[4] = { FE_TONEAREST, FE_TOWARDZERO, FE_UPWARD, FE_DOWNWARD };

static float float_of(uint64_t bits)
{
    uint32_t word = (uint32_t)bits;
    float value;

    memcpy(&value, &word, sizeof value);
    return value;
}

static double double_of(uint64_t bits)
{
    double value;

    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint64_t bits_of_float(float value)
{
    uint32_t word;

    memcpy(&word, &value, sizeof word);
    return word;
}

static uint64_t bits_of_double(double value)
{
    uint64_t bits;

    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static double value_of(const fp_format *format, uint64_t bits)
{
    return format == &binary32 ? float_of(bits) : double_of(bits);
}

static int64_t signed_of(uint64_t bits)
{
    return bits < 0x8000000000000000 ? (int64_t)bits : -(int64_t)~bits - 1;
}

// Operands and results pass through volatile objects so that the compiler
// cannot move the arithmetic across the rounding-mode and flag calls.
static uint64_t host_compute(const opcode_info *info, unsigned opcode, int rounding,
                             uint64_t a, uint64_t b, unsigned *flags)
{
    volatile float   a32, b32, r32 = 0;
    volatile double  a64, b64, r64 = 0;
    volatile int64_t integer;
    fenv_t caller;
    uint64_t bits;

    fegetenv(&caller);
    fesetround(rounding);
    feclearexcept(FE_ALL_EXCEPT);

    a32 = float_of(a);
    b32 = float_of(b);
    a64 = double_of(a);
    b64 = double_of(b);
    integer = signed_of(b);

    switch (opcode) {
    case FGU_OP_FADDS: r32 = a32 + b32;         break;
    case FGU_OP_FSUBS: r32 = a32 - b32;         break;
    case FGU_OP_FMULS: r32 = a32 * b32;         break;
    case FGU_OP_FDTOS: r32 = (float)b64;        break;
    case FGU_OP_FXTOS: r32 = (float)integer;    break;
    case FGU_OP_FADDD: r64 = a64 + b64;         break;
    case FGU_OP_FSUBD: r64 = a64 - b64;         break;
    case FGU_OP_FMULD: r64 = a64 * b64;         break;
    case FGU_OP_FSTOD: r64 = b32;               break;
    case FGU_OP_FXTOD: r64 = (double)integer;   break;
    case FGU_OP_FSTOX: r64 = nearbyint(b32);    break;
    case FGU_OP_FDTOX: r64 = nearbyint(b64);    break;
    }

    bits = info->result == &binary32 ? bits_of_float(r32) : bits_of_double(r64);

    if (flags != NULL) {
        *flags = 0;
        if (fetestexcept(FE_INVALID))
            *flags |= FGU_FLAG_NV;
        if (fetestexcept(FE_OVERFLOW))
            *flags |= FGU_FLAG_OF;
        if (fetestexcept(FE_INEXACT))
            *flags |= FGU_FLAG_NX;
    }

    fesetenv(&caller);
    return bits;
}

// ============================================================================
// Floating-point operations
// ============================================================================

// Add, subtract, multiply, FSTOD and FDTOS
static void fp_compute(const opcode_info *info, unsigned opcode, unsigned rm,
                       uint64_t rs1, uint64_t rs2, fgu_outcome *out)
{
    const fp_format *source = info->operand;
    const fp_format *result = info->result;
    int unary    = opcode == FGU_OP_FSTOD || opcode == FGU_OP_FDTOS;
    int additive = opcode >= FGU_OP_FADDS && opcode <= FGU_OP_FSUBD;
    uint64_t b = rs2 & source->mask;
    uint64_t a = unary ? b : rs1 & source->mask;
    uint64_t truncated;
    int exact_nonzero;

    if (is_subnormal(source, a) || is_subnormal(source, b)) {
        out->unfinished = 1;
        return;
    }

    if (is_nan(source, a) || is_nan(source, b)) {
        out->result = result->default_nan;
        if (is_signaling(source, a) || is_signaling(source, b))
            out->flags = FGU_FLAG_NV;
        return;
    }

    // Tininess before rounding. Rounding toward zero keeps an exact result
    // below 2^emin below it and one at or above it from falling under. A sum
    // of normal operands that lies below 2^emin is exact, so its truncated
    // value also tells whether it is zero.
    truncated = host_compute(info, opcode, FE_TOWARDZERO, a, b, NULL);
    if (additive)
        exact_nonzero = !is_zero(result, truncated);
    else
        exact_nonzero = !is_zero(source, a) && !is_zero(source, b);
    if (exact_nonzero && below_normal(result, truncated)) {
        out->unfinished = 1;
        return;
    }

    out->result = host_compute(info, opcode, host_rounding[rm], a, b, &out->flags);
    if (is_nan(result, out->result))
        out->result = result->default_nan;
}

static void fp_compare(const opcode_info *info, uint64_t rs1, uint64_t rs2, fgu_outcome *out)
{
    const fp_format *format = info->operand;
    uint64_t a = rs1 & format->mask;
    uint64_t b = rs2 & format->mask;
    double x, y;

    if (is_subnormal(format, a) || is_subnormal(format, b)) {
        out->unfinished = 1;
        return;
    }

    if (is_nan(format, a) || is_nan(format, b)) {
        out->fcc = FGU_FCC_UNORDERED;
        if (is_signaling(format, a) || is_signaling(format, b))
            out->flags = FGU_FLAG_NV;
        return;
    }

    x = value_of(format, a);
    y = value_of(format, b);
    if (x == y)
        out->fcc = FGU_FCC_EQUAL;
    else if (x < y)
        out->fcc = FGU_FCC_LESS;
    else
        out->fcc = FGU_FCC_GREATER;
}

// FSTOX and FDTOX
static void fp_to_integer(const opcode_info *info, unsigned opcode, unsigned rm,
                          uint64_t rs2, fgu_outcome *out)
{
    const fp_format *format = info->operand;
    uint64_t x = rs2 & format->mask;
    double rounded;

    if (is_subnormal(format, x)) {
        out->unfinished = 1;
        return;
    }

    if (is_nan(format, x)) {
        out->result = 0x7FFFFFFFFFFFFFFF;
        out->flags  = FGU_FLAG_NV;
        return;
    }

    // Infinities fail the range check and saturate by sign
    rounded = double_of(host_compute(info, opcode, host_rounding[rm], x, x, NULL));
    if (rounded >= 0x1p63) {
        out->result = 0x7FFFFFFFFFFFFFFF;
        out->flags  = FGU_FLAG_NV;
    } else if (rounded < -0x1p63) {
        out->result = 0x8000000000000000;
        out->flags  = FGU_FLAG_NV;
    } else {
        out->result = (uint64_t)(int64_t)rounded;
        if (rounded != value_of(format, x))
            out->flags = FGU_FLAG_NX;
    }
}

// ============================================================================
// Graphics operations
// ============================================================================

static uint64_t partitioned(uint64_t a, uint64_t b, unsigned width, int subtract)
{
    uint64_t lane_mask = (1ull << width) - 1;
    uint64_t result = 0;
    unsigned shift;

    for (shift = 0; shift < 64; shift += width) {
        uint64_t x = (a >> shift) & lane_mask;
        uint64_t y = (b >> shift) & lane_mask;
        uint64_t lane = subtract ? x - y : x + y;
        result |= (lane & lane_mask) << shift;
    }
    return result;
}

static uint64_t align_data(unsigned offset, uint64_t a, uint64_t b)
{
    if (offset == 0)
        return a;
    return (a << (8 * offset)) | (b >> (64 - 8 * offset));
}

static uint64_t multiply_8x16(uint64_t a, uint64_t b)
{
    uint64_t result = 0;
    unsigned i;

    for (i = 0; i < 4; i++) {
        int32_t pixel = (int32_t)((a >> (8 * i)) & 0xFF);
        int32_t scale = (int32_t)(((b >> (16 * i)) & 0xFFFF) ^ 0x8000) - 0x8000;
        int32_t product = pixel * scale;

        // The 2^24 bias keeps the value positive, so the shift floors as an
        // arithmetic shift would, and it leaves no trace in the low 16 bits.
        uint32_t lane = ((uint32_t)(product + 128 + (1 << 24)) >> 8) & 0xFFFF;

        result |= (uint64_t)lane << (16 * i);
    }
    return result;
}

static uint64_t pixel_distance(uint64_t a, uint64_t b, uint64_t accumulator)
{
    unsigned shift;

    for (shift = 0; shift < 64; shift += 8) {
        unsigned x = (unsigned)(a >> shift) & 0xFF;
        unsigned y = (unsigned)(b >> shift) & 0xFF;
        accumulator += x > y ? x - y : y - x;
    }
    return accumulator;
}

static uint64_t graphics(unsigned opcode, uint64_t rs1, uint64_t rs2, uint64_t rd)
{
    switch (opcode) {
    case FGU_OP_FPADD16:  return partitioned(rs1, rs2, 16, 0);
    case FGU_OP_FPADD32:  return partitioned(rs1, rs2, 32, 0);
    case FGU_OP_FPSUB16:  return partitioned(rs1, rs2, 16, 1);
    case FGU_OP_FPSUB32:  return partitioned(rs1, rs2, 32, 1);
    case FGU_OP_FAND:     return rs1 & rs2;
    case FGU_OP_FOR:      return rs1 | rs2;
    case FGU_OP_FXOR:     return rs1 ^ rs2;
    case FGU_OP_FANDNOT:  return rs1 & ~rs2;
    case FGU_OP_FMUL8X16: return multiply_8x16(rs1, rs2);
    case FGU_OP_PDIST:    return pixel_distance(rs1, rs2, rd);
    default:              return align_data(opcode & 7, rs1, rs2);
    }
}

// ============================================================================
// Interface
// ============================================================================

int fgu_op_pipe(unsigned opcode)
{
    const opcode_info *info = lookup(opcode);

    return info == NULL ? FGU_PIPE_NONE : info->pipe;
}

int fgu_op_writes_register(unsigned opcode)
{
    int pipe = fgu_op_pipe(opcode);

    return pipe != FGU_PIPE_NONE && pipe != FGU_PIPE_ST && !is_compare(opcode);
}

int fgu_op_latency(unsigned opcode)
{
    static const int latency[] = { 1, 3, 3, 4, 0 };
    int pipe = fgu_op_pipe(opcode);

    return pipe == FGU_PIPE_NONE ? 0 : latency[pipe];
}

const char *fgu_op_name(unsigned opcode)
{
    const opcode_info *info = lookup(opcode);

    return info == NULL ? "UNKNOWN" : info->name;
}

void fgu_op_execute(unsigned opcode, unsigned rm, uint64_t rs1, uint64_t rs2, uint64_t rd,
                    fgu_outcome *out)
{
    const opcode_info *info = lookup(opcode);

    memset(out, 0, sizeof *out);
    rm &= 3;

    if (info == NULL) {
        out->unfinished = 1;
        return;
    }

    switch (info->pipe) {
    case FGU_PIPE_GA:
    case FGU_PIPE_GM:
        out->result = graphics(opcode, rs1, rs2, rd);
        break;
    case FGU_PIPE_ST:
        break;
    default:
        if (is_compare(opcode))
            fp_compare(info, rs1, rs2, out);
        else if (info->operand == NULL)
            out->result = host_compute(info, opcode, host_rounding[rm], 0, rs2, &out->flags);
        else if (info->result == NULL)
            fp_to_integer(info, opcode, rm, rs2, out);
        else
            fp_compute(info, opcode, rm, rs1, rs2, out);
        break;
    }

    out->writes_rd = !out->unfinished && fgu_op_writes_register(opcode);
}
