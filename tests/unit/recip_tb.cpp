#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <vector>

#include "Vifs_recip.h"
#include "verilated.h"

namespace {

constexpr int kLatency = 7;

// 1/d rounded to nearest even, for sign 0 and biased exponent 1..252
uint32_t reference(uint32_t d) {
    const uint64_t exponent = (d >> 23) & 0xFF;
    const uint64_t mant = (d & 0x7FFFFF) | 0x800000;
    const uint64_t dividend = uint64_t(1) << 47;
    uint64_t quotient = dividend / mant;
    const uint64_t remainder = dividend % mant;
    if (2 * remainder > mant || (2 * remainder == mant && (quotient & 1))) {
        quotient++;
    }
    if (quotient == (uint64_t(1) << 24)) {
        return uint32_t((254 - exponent) << 23);
    }
    return uint32_t(((253 - exponent) << 23) | (quotient & 0x7FFFFF));
}

class Bench {
  public:
    explicit Bench(VerilatedContext* context) : dut_(new Vifs_recip(context)) {}

    void tick() {
        dut_->clk = 0;
        dut_->eval();
        dut_->clk = 1;
        dut_->eval();
    }

    void reset() {
        dut_->rst = 1;
        dut_->in_valid = 0;
        for (int i = 0; i < 3; i++) {
            tick();
        }
        dut_->rst = 0;
    }

    // One operation, with the next one allowed in the cycle of out_valid.
    bool run(uint32_t d, uint32_t expected) {
        dut_->in_valid = 1;
        dut_->d = d;
        tick();
        dut_->in_valid = 0;
        dut_->d = 0xDEADBEEF;
        for (int cycle = 1; cycle < kLatency; cycle++) {
            if (dut_->out_valid) {
                return fail(d, "out_valid early", cycle);
            }
            tick();
        }
        if (!dut_->out_valid) {
            return fail(d, "out_valid missing", kLatency);
        }
        count_++;
        if (dut_->r != expected) {
            if (errors_ < 10) {
                std::printf("mismatch: d %08x gave %08x, expected %08x\n", d, unsigned(dut_->r), expected);
            }
            errors_++;
            return false;
        }
        return true;
    }

    // A reset in mid-operation must end it without a result.
    void reset_in_flight(uint32_t d) {
        dut_->in_valid = 1;
        dut_->d = d;
        tick();
        dut_->in_valid = 0;
        tick();
        tick();
        dut_->rst = 1;
        tick();
        dut_->rst = 0;
        for (int cycle = 0; cycle < 2 * kLatency; cycle++) {
            if (dut_->out_valid) {
                fail(d, "out_valid after reset", cycle);
            }
            tick();
        }
    }

    void final_state() { dut_->final(); }
    long count() const { return count_; }
    long errors() const { return errors_; }

  private:
    bool fail(uint32_t d, const char* what, int cycle) {
        if (errors_ < 10) {
            std::printf("%s: d %08x, cycle %d\n", what, d, cycle);
        }
        errors_++;
        return false;
    }

    std::unique_ptr<Vifs_recip> dut_;
    long count_ = 0;
    long errors_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    // EXPONENTS
    // Exhaustive mantissas at the exponents given by +exponents=E,E,..
    std::vector<uint32_t> exponents = {1, 127, 252};
    const char* list = context->commandArgsPlusMatch("exponents=");
    if (list[0] != '\0') {
        exponents.clear();
        for (const char* p = std::strchr(list, '=') + 1; *p != '\0';) {
            char* end = nullptr;
            exponents.push_back(uint32_t(std::strtoul(p, &end, 10)));
            p = (*end == ',') ? end + 1 : end;
        }
    }

    Bench bench(context.get());
    bench.reset();
    bench.reset_in_flight(0x3FC00000);

    // EVERY MANTISSA
    for (uint32_t exponent : exponents) {
        for (uint32_t fraction = 0; fraction < (1u << 23); fraction++) {
            const uint32_t d = (exponent << 23) | fraction;
            bench.run(d, reference(d));
        }
    }

    // EVERY EXPONENT
    const uint32_t fractions[] = {0x000000, 0x000001, 0x000002, 0x7FFFFF, 0x7FFFFE, 0x400000,
                                  0x3FFFFF, 0x555555, 0x2AAAAA, 0x000100, 0x7F8000, 0x008000};
    for (uint32_t exponent = 1; exponent <= 252; exponent++) {
        for (uint32_t fraction : fractions) {
            const uint32_t d = (exponent << 23) | fraction;
            bench.run(d, reference(d));
        }
    }

    // REFERENCE MODEL VECTORS
    // Lines of "d expected" in hex, written from the project's reference model.
    const char* vectors = context->commandArgsPlusMatch("vectors=");
    long model_count = 0;
    if (vectors[0] != '\0') {
        std::ifstream input(std::strchr(vectors, '=') + 1);
        if (!input) {
            std::printf("RECIP FAIL: cannot read %s\n", std::strchr(vectors, '=') + 1);
            return 1;
        }
        uint32_t d = 0;
        uint32_t expected = 0;
        while (input >> std::hex >> d >> expected) {
            bench.run(d, expected);
            model_count++;
        }
        if (model_count == 0) {
            std::printf("RECIP FAIL: no vectors in %s\n", std::strchr(vectors, '=') + 1);
            return 1;
        }
    }

    bench.final_state();
    if (bench.errors() != 0 || bench.count() == 0) {
        std::printf("RECIP FAIL: %ld errors in %ld results\n", bench.errors(), bench.count());
        return 1;
    }
    std::printf("RECIP PASS: %ld results, %ld of them from the model\n", bench.count(), model_count);
    return 0;
}
